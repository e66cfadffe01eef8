// Two radix-4 butterflies (b and b + 1) with three shared twiddle
// multipliers. Both butterflies go through the sums and the scaling by 1/4
// together, then their six complex products are taken in two groups, first
// outputs 1 of b, 1 of b + 1 and 2 of b, then 2 of b + 1 and 3 of both. Each
// product is split at bit 7 of the twiddle into two half products, which are
// summed the next cycle and rounded without a register on the way to the
// write path.
module fft_butterfly (
  input clk,
  input inverse,
  input load_sum,
  input [127:0] in_even,
  input [127:0] in_odd,
  input load_group1,
  input load_group2,
  input [44:0] c,
  input [41:0] d,
  input load_half,
  input load_product,
  input load_direct,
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

// rnd(x, 1) then sat_16
function automatic signed [15:0] round1(input signed [16:0] x);
  reg signed [17:0] biased;
  begin
    biased = {x[16], x} + {17'd0, ~x[16]};
    round1 = saturate17(biased[17:1]);
  end
endfunction

// rnd(x, 2) then sat_16
function automatic signed [15:0] round2(input signed [17:0] x);
  reg signed [18:0] biased;
  begin
    biased = {x[17], x} + 19'sd2 - {18'd0, x[17]};
    round2 = saturate17(biased[18:2]);
  end
endfunction

// rnd(x, 13) then sat_16
function automatic signed [15:0] round13(input signed [30:0] x);
  reg signed [31:0] biased;
  begin
    biased = {x[30], x} + 32'sd4096 - {31'd0, x[30]};
    if (biased[31:28] != {4{biased[28]}})
      round13 = biased[31] ? 16'sh8000 : 16'sh7fff;
    else
      round13 = biased[28:13];
  end
endfunction

// butterfly sums, butterfly 0 is b and 1 is b + 1
wire signed [15:0] x_re [0:1][0:3];
wire signed [15:0] x_im [0:1][0:3];
reg signed [17:0] y_re [0:1][0:3];
reg signed [17:0] y_im [0:1][0:3];

genvar k;
genvar f;
generate
  for (k = 0; k < 4; k = k + 1) begin : g_input
    assign x_re[0][k] = in_even[32*k+15:32*k];
    assign x_im[0][k] = in_even[32*k+31:32*k+16];
    assign x_re[1][k] = in_odd[32*k+15:32*k];
    assign x_im[1][k] = in_odd[32*k+31:32*k+16];
  end

  // Each output is one four-input sum. The direction only decides which of
  // a1 and a3 is added in y1 and y3, t1 - j t3 being the forward y1.
  for (f = 0; f < 2; f = f + 1) begin : g_sum
    wire signed [15:0] add_re = inverse ? x_re[f][3] : x_re[f][1];
    wire signed [15:0] sub_re = inverse ? x_re[f][1] : x_re[f][3];
    wire signed [15:0] add_im = inverse ? x_im[f][3] : x_im[f][1];
    wire signed [15:0] sub_im = inverse ? x_im[f][1] : x_im[f][3];

    always @(posedge clk) begin
      if (load_sum) begin
        y_re[f][0] <= x_re[f][0] + x_re[f][1] + x_re[f][2] + x_re[f][3];
        y_im[f][0] <= x_im[f][0] + x_im[f][1] + x_im[f][2] + x_im[f][3];
        y_re[f][1] <= x_re[f][0] - x_re[f][2] + add_im - sub_im;
        y_im[f][1] <= x_im[f][0] - x_im[f][2] - add_re + sub_re;
        y_re[f][2] <= x_re[f][0] - x_re[f][1] + x_re[f][2] - x_re[f][3];
        y_im[f][2] <= x_im[f][0] - x_im[f][1] + x_im[f][2] - x_im[f][3];
        y_re[f][3] <= x_re[f][0] - x_re[f][2] - add_im + sub_im;
        y_im[f][3] <= x_im[f][0] - x_im[f][2] + add_re - sub_re;
      end
    end
  end
endgenerate

// Radix-2 results of the stage 5 word pair. Each word enters as a0 and a2 of
// one butterfly with a1 = a3 = 0, so y0 and y1 are its sum and difference.
assign pair_out[15:0] = round1(y_re[0][0][16:0]);
assign pair_out[31:16] = round1(y_im[0][0][16:0]);
assign pair_out[47:32] = round1(y_re[0][1][16:0]);
assign pair_out[63:48] = round1(y_im[0][1][16:0]);
assign pair_out[79:64] = round1(y_re[1][0][16:0]);
assign pair_out[95:80] = round1(y_im[1][0][16:0]);
assign pair_out[111:96] = round1(y_re[1][1][16:0]);
assign pair_out[127:112] = round1(y_im[1][1][16:0]);

// scaling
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
// 32k+31:32k of the group.
wire [95:0] group1 = {v_im[0][2], v_re[0][2], v_im[1][1], v_re[1][1], v_im[0][1], v_re[0][1]};
wire [95:0] group2 = {v_im[1][3], v_re[1][3], v_im[0][3], v_re[0][3], v_im[1][2], v_re[1][2]};

reg [95:0] operand;
reg [95:0] group2_hold;
reg [63:0] direct;
reg [63:0] direct_late;

always @(posedge clk) begin
  if (load_group1) begin
    operand <= group1;
    group2_hold <= group2;
    direct <= {v_im[1][0], v_re[1][0], v_im[0][0], v_re[0][0]};
  end else if (load_group2) begin
    operand <= group2_hold;
  end
end

// Outputs 0 need no product. They wait for the first group's rounding.
always @(posedge clk) begin
  if (load_direct)
    direct_late <= direct;
end

assign direct_out = direct_late;

// products
reg signed [23:0] high_re_c [0:2];
reg signed [23:0] high_im_d [0:2];
reg signed [23:0] high_re_d [0:2];
reg signed [23:0] high_im_c [0:2];
reg signed [23:0] low_re_c [0:2];
reg signed [23:0] low_im_d [0:2];
reg signed [23:0] low_re_d [0:2];
reg signed [23:0] low_im_c [0:2];
reg signed [30:0] product_re [0:2];
reg signed [30:0] product_im [0:2];

generate
  for (k = 0; k < 3; k = k + 1) begin : g_multiply
    wire signed [15:0] a_re = operand[32*k+15:32*k];
    wire signed [15:0] a_im = operand[32*k+31:32*k+16];
    wire signed [14:0] wc = c[15*k+14:15*k];
    wire signed [13:0] wd = d[14*k+13:14*k];

    // W = 128 high + low, with the low seven bits taken as unsigned
    wire signed [7:0] c_high = wc[14:7];
    wire signed [7:0] c_low = {1'b0, wc[6:0]};
    wire signed [6:0] d_high = wd[13:7];
    wire signed [7:0] d_low = {1'b0, wd[6:0]};

    always @(posedge clk) begin
      if (load_half) begin
        high_re_c[k] <= a_re * c_high;
        high_im_d[k] <= a_im * d_high;
        high_re_d[k] <= a_re * d_high;
        high_im_c[k] <= a_im * c_high;
        low_re_c[k] <= a_re * c_low;
        low_im_d[k] <= a_im * d_low;
        low_re_d[k] <= a_re * d_low;
        low_im_c[k] <= a_im * c_low;
      end
    end

    wire signed [30:0] high_re = high_re_c[k] - high_im_d[k];
    wire signed [30:0] high_im = high_re_d[k] + high_im_c[k];

    always @(posedge clk) begin
      if (load_product) begin
        product_re[k] <= (high_re <<< 7) + low_re_c[k] - low_im_d[k];
        product_im[k] <= (high_im <<< 7) + low_re_d[k] + low_im_c[k];
      end
    end

    assign out[32*k+15:32*k] = round13(product_re[k]);
    assign out[32*k+31:32*k+16] = round13(product_im[k]);
  end
endgenerate

endmodule
