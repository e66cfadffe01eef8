// Two radix-4 butterflies (b and b + 1) with three shared twiddle
// multipliers. The first word pair (a0, a1) is folded into four partial sums
// as it arrives, and the second (a2, a3) completes the outputs a cycle later.
// After the scaling by 1/4 the six complex products are taken in two groups,
// first outputs 1 of b, 1 of b + 1 and 2 of b, then 2 of b + 1 and 3 of both.
// Each product is built from 8 x 8 partial products, reduced to a sum and a
// carry row, and rounded in the third and fourth cycles.
module fft_butterfly (
  input clk,
  input inverse,
  input radix2,
  input radix2_inverted,
  input load_first,
  input load_sum,
  input [63:0] in0,
  input [63:0] in1,
  input load_group1,
  input load_group2,
  input [44:0] c,
  input [44:0] c_copy,
  input [44:0] d,
  input [44:0] d_negated,
  input load_partial,
  input load_reduce,
  input load_sum_product,
  input load_round,
  input load_direct,
  input load_direct_late,
  input load_pair,
  output [95:0] out,
  output [63:0] direct_out,
  output [127:0] pair_out
);

function automatic signed [15:0] saturate17(input signed [16:0] x);
  if (x[16] != x[15])
    saturate17 = x[16] ? 16'sh8000 : 16'sh7fff;
  else
    saturate17 = x[15:0];
endfunction

// rnd(x, 2) then sat_16
function automatic signed [15:0] round2(input signed [17:0] x);
  reg signed [18:0] biased;
  begin
    biased = {x[17], x} + 19'sd2 - {18'd0, x[17]};
    round2 = saturate17(biased[18:2]);
  end
endfunction

// 3:2 carry-save step, sum in the low half and carry in the high half
function automatic [61:0] compress(input [30:0] x, input [30:0] y, input [30:0] z);
  reg [30:0] majority;
  begin
    majority = (x & y) | (x & z) | (y & z);
    compress = {majority[29:0], 1'b0, x ^ y ^ z};
  end
endfunction

// Butterfly f takes the low point of each word for f = 0 and the high one
// for f = 1. In stage 5 each word is one radix-2 butterfly (a0 low, a2 high)
// and enters doubled, because rnd(2 x, 2) equals rnd(x, 1). The scaling then
// gives the radix-2 results.

// partial sums of a0 and a1, in the order y0, y2, t1 - j t3, t1 + j t3
reg signed [16:0] u_re [0:1][0:3];
reg signed [16:0] u_im [0:1][0:3];

// sums in the same order, the last two become y1 and y3 by direction
reg signed [17:0] y_re [0:1][0:3];
reg signed [17:0] y_im [0:1][0:3];

// Local copies of the stage 5 flag, two levels deep, so that every copy
// drives one group of about 34 selects. The flag is stable for several cycles
// around a stage change, so the two cycles of delay are harmless. Odd copies
// are stored inverted and half of the first level comes from the engine's
// inverted flag, because synthesis merges registers with the same input.
reg [3:0] radix2_lane_stored;
reg [7:0] radix2_base_stored;

always @(posedge clk) begin
  radix2_lane_stored[0] <= radix2;
  radix2_lane_stored[1] <= ~radix2;
  radix2_lane_stored[2] <= ~radix2_inverted;
  radix2_lane_stored[3] <= radix2_inverted;
end

wire [3:0] radix2_lane = radix2_lane_stored ^ 4'b1010;

always @(posedge clk) begin
  radix2_base_stored[0] <= radix2_lane_stored[0];
  radix2_base_stored[1] <= ~radix2_lane_stored[0];
  radix2_base_stored[2] <= ~radix2_lane_stored[1];
  radix2_base_stored[3] <= radix2_lane_stored[1];
  radix2_base_stored[4] <= radix2_lane_stored[2];
  radix2_base_stored[5] <= ~radix2_lane_stored[2];
  radix2_base_stored[6] <= ~radix2_lane_stored[3];
  radix2_base_stored[7] <= radix2_lane_stored[3];
end

wire [7:0] radix2_base = radix2_base_stored ^ 8'b10101010;

genvar k;
genvar f;
generate
  for (f = 0; f < 2; f = f + 1) begin : g_sum
    wire signed [15:0] lane0_re = in0[32*f+15:32*f];
    wire signed [15:0] lane0_im = in0[32*f+31:32*f+16];
    wire signed [15:0] lane1_re = in1[32*f+15:32*f];
    wire signed [15:0] lane1_im = in1[32*f+31:32*f+16];

    // a0 and a1 arrive on the lanes in the first cycle

    always @(posedge clk) begin
      if (load_first) begin
        u_re[f][0] <= lane0_re + lane1_re;
        u_im[f][0] <= lane0_im + lane1_im;
        u_re[f][1] <= lane0_re - lane1_re;
        u_im[f][1] <= lane0_im - lane1_im;
        u_re[f][2] <= lane0_re + lane1_im;
        u_im[f][2] <= lane0_im - lane1_re;
        u_re[f][3] <= lane0_re - lane1_im;
        u_im[f][3] <= lane0_im + lane1_re;
      end
    end

    // a2 and a3 arrive in the second cycle. Stage 5 puts a0 in the place of
    // the partial sums and clears a3.
    wire signed [16:0] base_re [0:3];
    wire signed [16:0] base_im [0:3];
    wire [15:0] high_re = f == 0 ? in0[47:32] : in1[47:32];
    wire [15:0] high_im = f == 0 ? in0[63:48] : in1[63:48];
    wire signed [16:0] a2_re = radix2_lane[2*f] ? {high_re, 1'b0} : {lane0_re[15], lane0_re};
    wire signed [16:0] a2_im = radix2_lane[2*f+1] ? {high_im, 1'b0} : {lane0_im[15], lane0_im};
    wire signed [15:0] a3_re = radix2_lane[2*f] ? 16'sd0 : lane1_re;
    wire signed [15:0] a3_im = radix2_lane[2*f+1] ? 16'sd0 : lane1_im;

    for (k = 0; k < 4; k = k + 1) begin : g_base
      assign base_re[k] = radix2_base[4*f+k] ? {f == 0 ? in0[15:0] : in1[15:0], 1'b0} : u_re[f][k];
      assign base_im[k] = radix2_base[4*f+k] ? {f == 0 ? in0[31:16] : in1[31:16], 1'b0} : u_im[f][k];
    end

    always @(posedge clk) begin
      if (load_sum) begin
        y_re[f][0] <= base_re[0] + a2_re + a3_re;
        y_im[f][0] <= base_im[0] + a2_im + a3_im;
        y_re[f][1] <= base_re[1] + a2_re - a3_re;
        y_im[f][1] <= base_im[1] + a2_im - a3_im;
        y_re[f][2] <= base_re[2] - a2_re - a3_im;
        y_im[f][2] <= base_im[2] - a2_im + a3_re;
        y_re[f][3] <= base_re[3] - a2_re + a3_im;
        y_im[f][3] <= base_im[3] - a2_im - a3_re;
      end
    end
  end
endgenerate

// Scaling, in the order of the sums. Outputs 1 and 3 are picked by
// direction after the rounding, so that the wide direction flag meets the
// data at the operand registers rather than ahead of the rounding.
wire signed [15:0] v_re [0:1][0:3];
wire signed [15:0] v_im [0:1][0:3];

generate
  for (f = 0; f < 2; f = f + 1) begin : g_scale
    for (k = 0; k < 4; k = k + 1) begin : g_point
      assign v_re[f][k] = round2(y_re[f][k]);
      assign v_im[f][k] = round2(y_im[f][k]);
    end
  end
endgenerate

// Multiplier operands, the first group straight from the scaling and the
// second a cycle later from its hold register. Point k is {Q, I} in bits
// 32k+31:32k of the group. In stage 5 the hold register and the outputs 0
// register take the radix-2 results instead, and the operands stay.
wire [95:0] group1_forward = {v_im[0][1], v_re[0][1], v_im[1][2], v_re[1][2], v_im[0][2], v_re[0][2]};
wire [95:0] group1_inverse = {v_im[0][1], v_re[0][1], v_im[1][3], v_re[1][3], v_im[0][3], v_re[0][3]};
wire [95:0] group2_forward = {v_im[1][3], v_re[1][3], v_im[0][3], v_re[0][3], v_im[1][1], v_re[1][1]};
wire [95:0] group2_inverse = {v_im[1][2], v_re[1][2], v_im[0][2], v_re[0][2], v_im[1][1], v_re[1][1]};

// Local copies of the direction, one for each point that it selects, with
// odd copies stored inverted. The direction is taken at start, long before
// the first products, so the two cycles of delay are harmless.
reg [1:0] inverse_stored;
reg [3:0] inverse_point_stored;

always @(posedge clk) begin
  inverse_stored[0] <= inverse;
  inverse_stored[1] <= ~inverse;
end

always @(posedge clk) begin
  inverse_point_stored[0] <= inverse_stored[0];
  inverse_point_stored[1] <= ~inverse_stored[0];
  inverse_point_stored[2] <= ~inverse_stored[1];
  inverse_point_stored[3] <= inverse_stored[1];
end

wire [3:0] inverse_point = inverse_point_stored ^ 4'b1010;

wire [95:0] group1;
wire [95:0] group2;

assign group1[31:0] = inverse_point[0] ? group1_inverse[31:0] : group1_forward[31:0];
assign group1[63:32] = inverse_point[1] ? group1_inverse[63:32] : group1_forward[63:32];
assign group1[95:64] = group1_forward[95:64];
assign group2[31:0] = group2_forward[31:0];
assign group2[63:32] = inverse_point[2] ? group2_inverse[63:32] : group2_forward[63:32];
assign group2[95:64] = inverse_point[3] ? group2_inverse[95:64] : group2_forward[95:64];

// The operand register feeds the products with c, and an inverted copy the
// products with d. The copy halves the load on each bit, and its inversion
// keeps synthesis from merging the two.
reg [95:0] operand;
reg [95:0] operand_copy_inverted;
reg [95:0] group2_hold;
reg [63:0] direct;
reg [63:0] direct_late;

always @(posedge clk) begin
  if (load_group1) begin
    operand <= group1;
    operand_copy_inverted <= ~group1;
  end else if (load_group2) begin
    operand <= group2_hold;
    operand_copy_inverted <= ~group2_hold;
  end
end

// The engine's flag and its inverted copy each select half of the word
always @(posedge clk) begin
  if (load_group1 | load_pair) begin
    group2_hold[47:0] <= radix2 ? group1[47:0] : group2[47:0];
    group2_hold[95:48] <= radix2_inverted ? group2[95:48] : group1[95:48];
  end
end

always @(posedge clk) begin
  if (load_direct | load_pair)
    direct <= {v_im[1][0], v_re[1][0], v_im[0][0], v_re[0][0]};
end

assign pair_out = {group2_hold[63:32], direct[63:32], group2_hold[31:0], direct[31:0]};

wire [95:0] operand_copy = ~operand_copy_inverted;

// Outputs 0 need no product. They wait for the first group's rounding.
always @(posedge clk) begin
  if (load_direct_late)
    direct_late <= direct;
end

assign direct_out = direct_late;

// products
generate
  for (k = 0; k < 3; k = k + 1) begin : g_multiply
    // products a_re c, a_im d_negated, a_re d and a_im c, in that order
    wire [15:0] x [0:3];
    wire [14:0] w [0:3];

    assign x[0] = operand[32*k+15:32*k];
    assign x[1] = operand_copy[32*k+31:32*k+16];
    assign x[2] = operand_copy[32*k+15:32*k];
    assign x[3] = operand[32*k+31:32*k+16];
    assign w[0] = c[15*k+14:15*k];
    assign w[1] = d_negated[15*k+14:15*k];
    assign w[2] = d[15*k+14:15*k];
    assign w[3] = c_copy[15*k+14:15*k];

    // x w = (high high << 15) + (high low << 8) + (low high << 7) + low low,
    // with the low byte of x and the low seven bits of w unsigned
    reg signed [15:0] high_high [0:3];
    reg signed [15:0] high_low [0:3];
    reg signed [16:0] low_high [0:3];
    reg [14:0] low_low [0:3];
    wire [30:0] row [0:5];

    genvar p;
    for (p = 0; p < 4; p = p + 1) begin : g_partial
      wire signed [7:0] x_high = x[p][15:8];
      wire signed [8:0] x_low = {1'b0, x[p][7:0]};
      wire signed [7:0] w_high = w[p][14:7];
      wire signed [7:0] w_low = {1'b0, w[p][6:0]};

      always @(posedge clk) begin
        if (load_partial) begin
          high_high[p] <= x_high * w_high;
          high_low[p] <= x_high * w_low;
          low_high[p] <= x_low * w_high;
          low_low[p] <= x[p][7:0] * w[p][6:0];
        end
      end
    end

    // Real part from products 0 and 1, imaginary part from 2 and 3. The
    // high-high and low-low partials do not overlap, so they share a row.
    wire [30:0] row_re [0:5];
    wire [30:0] row_im [0:5];

    assign row_re[0] = {high_high[0], low_low[0]};
    assign row_re[1] = {high_high[1], low_low[1]};
    assign row_re[2] = {{7{high_low[0][15]}}, high_low[0], 8'd0};
    assign row_re[3] = {{7{high_low[1][15]}}, high_low[1], 8'd0};
    assign row_re[4] = {{7{low_high[0][16]}}, low_high[0], 7'd0};
    assign row_re[5] = {{7{low_high[1][16]}}, low_high[1], 7'd0};
    assign row_im[0] = {high_high[2], low_low[2]};
    assign row_im[1] = {high_high[3], low_low[3]};
    assign row_im[2] = {{7{high_low[2][15]}}, high_low[2], 8'd0};
    assign row_im[3] = {{7{high_low[3][15]}}, high_low[3], 8'd0};
    assign row_im[4] = {{7{low_high[2][16]}}, low_high[2], 7'd0};
    assign row_im[5] = {{7{low_high[3][16]}}, low_high[3], 7'd0};

    // six rows to two, all sums modulo 2^31
    wire [61:0] re_level1a = compress(row_re[0], row_re[1], row_re[2]);
    wire [61:0] re_level1b = compress(row_re[3], row_re[4], row_re[5]);
    wire [61:0] re_level2 = compress(re_level1a[30:0], re_level1a[61:31], re_level1b[30:0]);
    wire [61:0] re_level3 = compress(re_level2[30:0], re_level2[61:31], re_level1b[61:31]);
    wire [61:0] im_level1a = compress(row_im[0], row_im[1], row_im[2]);
    wire [61:0] im_level1b = compress(row_im[3], row_im[4], row_im[5]);
    wire [61:0] im_level2 = compress(im_level1a[30:0], im_level1a[61:31], im_level1b[30:0]);
    wire [61:0] im_level3 = compress(im_level2[30:0], im_level2[61:31], im_level1b[61:31]);

    // rnd(x, 13) then sat_16. With y = x + 4095 the result is y >>> 13 for
    // negative y and (y + 1) >>> 13 otherwise. The constant joins as a third
    // row and the low 16 bits of y are added here, with a note of whether
    // the low 13 are all ones, so the next cycle adds only the top 15 bits.
    wire [61:0] re_level4 = compress(re_level3[30:0], re_level3[61:31], 31'd4095);
    wire [61:0] im_level4 = compress(im_level3[30:0], im_level3[61:31], 31'd4095);
    wire [16:0] re_low = {1'b0, re_level4[15:0]} + {1'b0, re_level4[46:31]};
    wire [16:0] im_low = {1'b0, im_level4[15:0]} + {1'b0, im_level4[46:31]};

    reg [14:0] reduced_sum_re;
    reg [14:0] reduced_carry_re;
    reg [2:0] reduced_low_re;
    reg reduced_low_carry_re;
    reg reduced_low_ones_re;
    reg [14:0] reduced_sum_im;
    reg [14:0] reduced_carry_im;
    reg [2:0] reduced_low_im;
    reg reduced_low_carry_im;
    reg reduced_low_ones_im;

    always @(posedge clk) begin
      if (load_reduce) begin
        reduced_sum_re <= re_level4[30:16];
        reduced_carry_re <= re_level4[61:47];
        reduced_low_re <= re_low[15:13];
        reduced_low_carry_re <= re_low[16];
        reduced_low_ones_re <= &re_low[12:0];
        reduced_sum_im <= im_level4[30:16];
        reduced_carry_im <= im_level4[61:47];
        reduced_low_im <= im_low[15:13];
        reduced_low_carry_im <= im_low[16];
        reduced_low_ones_im <= &im_low[12:0];
      end
    end

    wire [14:0] re_high = reduced_sum_re + reduced_carry_re + {14'd0, reduced_low_carry_re};
    wire [14:0] im_high = reduced_sum_im + reduced_carry_im + {14'd0, reduced_low_carry_im};

    reg [17:0] biased_re;
    reg [17:0] biased_im;
    reg carry_re;
    reg carry_im;

    always @(posedge clk) begin
      if (load_sum_product) begin
        biased_re <= {re_high, reduced_low_re};
        biased_im <= {im_high, reduced_low_im};
        carry_re <= ~re_high[14] & reduced_low_ones_re;
        carry_im <= ~im_high[14] & reduced_low_ones_im;
      end
    end

    wire [17:0] re_rounded = biased_re + {17'd0, carry_re};
    wire [17:0] im_rounded = biased_im + {17'd0, carry_im};

    reg [31:0] rounded;

    always @(posedge clk) begin
      if (load_round) begin
        rounded[15:0] <= re_rounded[17:15] == {3{re_rounded[15]}} ? re_rounded[15:0] : {re_rounded[17], {15{~re_rounded[17]}}};
        rounded[31:16] <= im_rounded[17:15] == {3{im_rounded[15]}} ? im_rounded[15:0] : {im_rounded[17], {15{~im_rounded[17]}}};
      end
    end

    assign out[32*k+31:32*k] = rounded;
  end
endgenerate

endmodule
