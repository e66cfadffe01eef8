// Clock gate model for the four-state run that stays closed on an unknown enable
//
// Icarus takes a rise from 0 to X as a clock edge, so with the kit model a
// flop behind a gate with an unknown enable is still reset. This model keeps
// such a gate closed, which is the case that the forced enables during reset
// are there for.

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

  assign GCLK = CLK & (open_q === 1'b1);

endmodule
