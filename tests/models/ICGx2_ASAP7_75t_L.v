// Simulation model of the kit clock gate for the project's own benches

module ICGx2_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg open_q;

  always_latch begin
    if (!CLK) begin
      open_q = ENA | SE;
    end
  end

  assign GCLK = CLK & open_q;

endmodule
