// Twiddle generator for one multiplier, two cycles from angle to operand.
// The first cycle folds the 9-bit exponent into a quadrant and two
// first-quadrant table indices, the second looks both up and applies the
// signs. A zero exponent gives exactly 1.0 (c = 8192, hence 15 bits), so the
// product returns the point unchanged. The output register is a multiplier
// operand register and loads only on load_value.
module twiddle_gen (
  input clk,
  input inverse,
  input load_index,
  input [8:0] angle,
  input load_value,
  output reg signed [14:0] c,
  output reg signed [13:0] d
);

// quadrant fold
wire [1:0] quadrant = angle[8:7];
wire [7:0] offset = {1'b0, angle[6:0]};
wire [7:0] mirror = 8'd128 - offset;

reg [7:0] cos_index;
reg [7:0] sin_index;
reg cos_negative;
reg d_negative;
reg zero_angle;

always @(posedge clk) begin
  if (load_index) begin
    cos_index <= quadrant[0] ? mirror : offset;
    sin_index <= quadrant[0] ? offset : mirror;
    cos_negative <= quadrant[0] ^ quadrant[1];
    d_negative <= quadrant[1] ^ ~inverse;
    zero_angle <= angle == 9'd0;
  end
end

// table lookup and sign
wire [13:0] cos_magnitude;
wire [13:0] sin_magnitude;

twiddle_rom u_cos_rom (
  .index(cos_index),
  .value(cos_magnitude)
);

twiddle_rom u_sin_rom (
  .index(sin_index),
  .value(sin_magnitude)
);

// Entry 0 holds 8191 after saturation, but its negative must be the exact
// -8192, so the increment of the negation is dropped for index 0.
wire [13:0] cos_negated = ~cos_magnitude + {13'd0, cos_index != 8'd0};
wire [13:0] sin_negated = ~sin_magnitude + {13'd0, sin_index != 8'd0};

always @(posedge clk) begin
  if (load_value) begin
    if (zero_angle)
      c <= 15'sd8192;
    else
      c <= cos_negative ? {cos_negated[13], cos_negated} : {1'b0, cos_magnitude};
    d <= d_negative ? sin_negated : sin_magnitude;
  end
end

endmodule
