// Twiddle generator for one multiplier, three cycles from angle to operand.
// The first cycle folds the 9-bit exponent into a quadrant and two
// first-quadrant table indices, the second looks both up and the third
// applies the signs. A zero exponent gives exactly 1.0 (c = 8192, hence 15
// bits), so the product returns the point unchanged. The output registers are
// multiplier operand registers and load only on load_value.
module twiddle_gen (
  input clk,
  input inverse,
  input load_index,
  input [8:0] angle,
  input load_lookup,
  input load_value,
  output reg signed [14:0] c,
  output signed [14:0] c_copy,
  output reg signed [14:0] d,
  output signed [14:0] d_negated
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

// table lookup
wire [13:0] cos_value;
wire [13:0] sin_value;

twiddle_rom u_cos_rom (
  .index(cos_index),
  .value(cos_value)
);

twiddle_rom u_sin_rom (
  .index(sin_index),
  .value(sin_value)
);

reg [13:0] cos_magnitude;
reg [13:0] sin_magnitude;
reg cos_first;
reg sin_first;
reg cos_negative_late;
reg d_negative_late;
reg zero_angle_late;

always @(posedge clk) begin
  if (load_lookup) begin
    cos_magnitude <= cos_value;
    sin_magnitude <= sin_value;
    cos_first <= cos_index == 8'd0;
    sin_first <= sin_index == 8'd0;
    cos_negative_late <= cos_negative;
    d_negative_late <= d_negative;
    zero_angle_late <= zero_angle;
  end
end

// Entry 0 holds 8191 after saturation, but a negative twiddle from it must be
// the exact -8192. The negation of d itself is exact, so it is +8192 there.
wire signed [14:0] cos_positive = {1'b0, cos_magnitude};
wire signed [14:0] sin_positive = {1'b0, sin_magnitude};
wire signed [14:0] cos_negated = {1'b1, ~cos_magnitude} + {14'd0, ~cos_first};
wire signed [14:0] sin_opposite = {1'b1, ~sin_magnitude} + 15'sd1;
wire signed [14:0] sin_negated = sin_first ? -15'sd8192 : sin_opposite;
wire signed [14:0] sin_raised = sin_first ? 15'sd8192 : sin_positive;
wire signed [14:0] c_next = zero_angle_late ? 15'sd8192 : cos_negative_late ? cos_negated : cos_positive;

// The second copy of c halves the load on each register bit. It is kept
// inverted so that synthesis does not merge it with c, and so is -d, whose
// lowest bit equals that of d.
reg [14:0] c_copy_inverted;
reg [14:0] d_negated_inverted;

always @(posedge clk) begin
  if (load_value) begin
    c <= c_next;
    c_copy_inverted <= ~c_next;
    d <= d_negative_late ? sin_negated : sin_positive;
    d_negated_inverted <= ~(d_negative_late ? sin_raised : sin_opposite);
  end
end

assign c_copy = ~c_copy_inverted;
assign d_negated = ~d_negated_inverted;

endmodule
