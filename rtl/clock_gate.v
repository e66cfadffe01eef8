// Clock gate on the kit ICG cell

module clock_gate (
  input  clk,
  input  enable,
  input  scan_en,
  output gated_clk
);

  ICGx2_ASAP7_75t_L u_icg (
    .GCLK(gated_clk),
    .ENA(enable),
    .SE(scan_en),
    .CLK(clk)
  );

endmodule
