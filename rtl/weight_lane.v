// One weighting lane computes Z = sat16(rnd(F*Y - Bs*D, 11)), with
// Bs = sat16(rnd(s*B, 14)), for one bin a cycle. The feedforward path runs on
// the lane clock and the feedback path on clk_fb, which is stopped in pass 1.
// Every multiplier forms two half products in one stage, and the stage after
// it adds them together with the sum that follows the product anyway. There
// are seven register stages, and Z leaves combinationally from the last one.
module weight_lane (
  input clk,
  input clk_fb,
  input rst,
  input in_valid,
  input in_first,
  input [15:0] in_scale,
  input [31:0] in_f,
  input [31:0] in_b,
  input [31:0] in_y,
  input [31:0] in_d,
  output out_valid,
  output [31:0] out_z
);

  // Stage flags
  reg [6:0] valid;
  reg [5:0] feedback;

  always @(posedge clk) begin
    if (rst) begin
      valid <= 7'd0;
      feedback <= 6'd0;
    end else begin
      valid <= {valid[5:0], in_valid};
      feedback <= {feedback[4:0], in_valid & ~in_first};
    end
  end

  // Stage 0: operands
  reg signed [15:0] f_i;
  reg signed [15:0] f_q;
  reg signed [15:0] y_i;
  reg signed [15:0] y_q;

  always @(posedge clk) begin
    if (in_valid) begin
      f_i <= in_f[15:0];
      f_q <= in_f[31:16];
      y_i <= in_y[15:0];
      y_q <= in_y[31:16];
    end
  end

  reg [15:0] scale;
  reg signed [15:0] b_i;
  reg signed [15:0] b_q;
  reg [31:0] d_stage0;

  always @(posedge clk_fb) begin
    if (in_valid & ~in_first) begin
      scale <= in_scale;
      b_i <= in_b[15:0];
      b_q <= in_b[31:16];
      d_stage0 <= in_d;
    end
  end

  // The registers after the operands load every cycle, which costs no
  // toggles while the operands hold.

  // Stage 1: F*Y half products, s*B half products
  // A half product takes the low byte of one operand as unsigned and the
  // high byte as signed, so that x*y = (x*y_high << 8) + x*y_low.
  wire signed [8:0] y_i_low = {1'b0, y_i[7:0]};
  wire signed [8:0] y_q_low = {1'b0, y_q[7:0]};
  wire signed [7:0] y_i_high = y_i[15:8];
  wire signed [7:0] y_q_high = y_q[15:8];
  reg signed [24:0] fy_ii_low;
  reg signed [23:0] fy_ii_high;
  reg signed [24:0] fy_qq_low;
  reg signed [23:0] fy_qq_high;
  reg signed [16:0] f_sum;
  reg signed [16:0] y_sum;

  always @(posedge clk) begin
    fy_ii_low <= f_i * y_i_low;
    fy_ii_high <= f_i * y_i_high;
    fy_qq_low <= f_q * y_q_low;
    fy_qq_high <= f_q * y_q_high;
    f_sum <= f_i + f_q;
    y_sum <= y_i + y_q;
  end

  wire signed [8:0] scale_low = {1'b0, scale[7:0]};
  wire signed [8:0] scale_high = {1'b0, scale[15:8]};
  reg signed [24:0] sb_i_low;
  reg signed [24:0] sb_i_high;
  reg signed [24:0] sb_q_low;
  reg signed [24:0] sb_q_high;
  reg [31:0] d_stage1;

  always @(posedge clk_fb) begin
    sb_i_low <= b_i * scale_low;
    sb_i_high <= b_i * scale_high;
    sb_q_low <= b_q * scale_low;
    sb_q_high <= b_q * scale_high;
    d_stage1 <= d_stage0;
  end

  // Stage 2: F*Y products, (f_i + f_q)(y_i + y_q) half products,
  // s*B + 8191 for the rounding of Bs
  wire signed [8:0] y_sum_low = {1'b0, y_sum[7:0]};
  wire signed [8:0] y_sum_high = y_sum[16:8];
  wire signed [31:0] fy_ii_shifted = {fy_ii_high, 8'd0};
  wire signed [31:0] fy_qq_shifted = {fy_qq_high, 8'd0};
  reg signed [31:0] fy_ii;
  reg signed [31:0] fy_qq;
  reg signed [25:0] fy_ss_low;
  reg signed [25:0] fy_ss_high;

  always @(posedge clk) begin
    fy_ii <= fy_ii_shifted + fy_ii_low;
    fy_qq <= fy_qq_shifted + fy_qq_low;
    fy_ss_low <= f_sum * y_sum_low;
    fy_ss_high <= f_sum * y_sum_high;
  end

  wire signed [32:0] sb_i_shifted = {sb_i_high, 8'd0};
  wire signed [32:0] sb_q_shifted = {sb_q_high, 8'd0};
  reg signed [33:0] sb_offset_i;
  reg signed [33:0] sb_offset_q;
  reg [31:0] d_stage2;

  always @(posedge clk_fb) begin
    sb_offset_i <= sb_i_shifted + sb_i_low + 34'sd8191;
    sb_offset_q <= sb_q_shifted + sb_q_low + 34'sd8191;
    d_stage2 <= d_stage1;
  end

  // Stage 3: A = F*Y, Bs = sat16(rnd(s*B, 14))
  // The imaginary part of A is (f_i + f_q)(y_i + y_q) - f_i y_i - f_q y_q,
  // worked out modulo 2^33, which is exact because the result fits.
  // With v = x + 8191, rnd(x, 14) = (v + (v >= 0)) >> 14, which holds for
  // every x and lets the offset be added a stage early.
  wire signed [32:0] fy_ss_shifted = {fy_ss_high[24:0], 8'd0};
  reg signed [32:0] a_i;
  reg signed [32:0] a_q;

  always @(posedge clk) begin
    a_i <= fy_ii - fy_qq;
    a_q <= fy_ss_shifted + fy_ss_low - fy_ii - fy_qq;
  end

  wire signed [33:0] sb_round_i = sb_offset_i + {33'd0, ~sb_offset_i[33]};
  wire signed [33:0] sb_round_q = sb_offset_q + {33'd0, ~sb_offset_q[33]};
  wire signed [19:0] sb_shift_i = sb_round_i[33:14];
  wire signed [19:0] sb_shift_q = sb_round_q[33:14];
  wire sb_over_i = sb_shift_i[19:15] != {5{sb_shift_i[19]}};
  wire sb_over_q = sb_shift_q[19:15] != {5{sb_shift_q[19]}};
  wire [15:0] sb_limit_i = sb_shift_i[19] ? 16'h8000 : 16'h7fff;
  wire [15:0] sb_limit_q = sb_shift_q[19] ? 16'h8000 : 16'h7fff;

  reg signed [15:0] bs_i;
  reg signed [15:0] bs_q;
  reg signed [15:0] d_i;
  reg signed [15:0] d_q;

  always @(posedge clk_fb) begin
    if (feedback[2]) begin
      bs_i <= sb_over_i ? sb_limit_i : sb_shift_i[15:0];
      bs_q <= sb_over_q ? sb_limit_q : sb_shift_q[15:0];
      d_i <= d_stage2[15:0];
      d_q <= d_stage2[31:16];
    end
  end

  // Stage 4: Bs*D half products
  reg signed [32:0] a_stage4_i;
  reg signed [32:0] a_stage4_q;

  always @(posedge clk) begin
    a_stage4_i <= a_i;
    a_stage4_q <= a_q;
  end

  wire signed [8:0] d_i_low = {1'b0, d_i[7:0]};
  wire signed [8:0] d_q_low = {1'b0, d_q[7:0]};
  wire signed [7:0] d_i_high = d_i[15:8];
  wire signed [7:0] d_q_high = d_q[15:8];
  reg signed [24:0] bd_ii_low;
  reg signed [23:0] bd_ii_high;
  reg signed [24:0] bd_qq_low;
  reg signed [23:0] bd_qq_high;
  reg signed [24:0] bd_iq_low;
  reg signed [23:0] bd_iq_high;
  reg signed [24:0] bd_qi_low;
  reg signed [23:0] bd_qi_high;

  always @(posedge clk_fb) begin
    bd_ii_low <= bs_i * d_i_low;
    bd_ii_high <= bs_i * d_i_high;
    bd_qq_low <= bs_q * d_q_low;
    bd_qq_high <= bs_q * d_q_high;
    bd_iq_low <= bs_i * d_q_low;
    bd_iq_high <= bs_i * d_q_high;
    bd_qi_low <= bs_q * d_i_low;
    bd_qi_high <= bs_q * d_i_high;
  end

  // Stage 5: C = Bs*D
  reg signed [32:0] a_stage5_i;
  reg signed [32:0] a_stage5_q;

  always @(posedge clk) begin
    a_stage5_i <= a_stage4_i;
    a_stage5_q <= a_stage4_q;
  end

  wire signed [31:0] bd_ii_shifted = {bd_ii_high, 8'd0};
  wire signed [31:0] bd_qq_shifted = {bd_qq_high, 8'd0};
  wire signed [31:0] bd_iq_shifted = {bd_iq_high, 8'd0};
  wire signed [31:0] bd_qi_shifted = {bd_qi_high, 8'd0};
  reg signed [32:0] c_i;
  reg signed [32:0] c_q;

  always @(posedge clk_fb) begin
    c_i <= bd_ii_shifted + bd_ii_low - bd_qq_shifted - bd_qq_low;
    c_q <= bd_iq_shifted + bd_iq_low + bd_qi_shifted + bd_qi_low;
  end

  // Stage 6: A - C
  // The C registers hold stale values in pass 1, so the flag of this bin
  // selects zero instead.
  wire signed [32:0] c_used_i = feedback[5] ? c_i : 33'sd0;
  wire signed [32:0] c_used_q = feedback[5] ? c_q : 33'sd0;
  reg signed [33:0] diff_i;
  reg signed [33:0] diff_q;

  always @(posedge clk) begin
    diff_i <= a_stage5_i - c_used_i;
    diff_q <= a_stage5_q - c_used_q;
  end

  // Output: Z = sat16(rnd(A - C, 11))
  wire signed [34:0] diff_round_i = {diff_i[33], diff_i} + 35'sd1023 + {34'd0, ~diff_i[33]};
  wire signed [34:0] diff_round_q = {diff_q[33], diff_q} + 35'sd1023 + {34'd0, ~diff_q[33]};
  wire signed [23:0] z_shift_i = diff_round_i[34:11];
  wire signed [23:0] z_shift_q = diff_round_q[34:11];
  wire z_over_i = z_shift_i[23:15] != {9{z_shift_i[23]}};
  wire z_over_q = z_shift_q[23:15] != {9{z_shift_q[23]}};
  wire [15:0] z_limit_i = z_shift_i[23] ? 16'h8000 : 16'h7fff;
  wire [15:0] z_limit_q = z_shift_q[23] ? 16'h8000 : 16'h7fff;

  assign out_valid = valid[6];
  assign out_z[15:0] = z_over_i ? z_limit_i : z_shift_i[15:0];
  assign out_z[31:16] = z_over_q ? z_limit_q : z_shift_q[15:0];

  // Idle operand check
  // The copies below serve only the assertions and are removed in
  // synthesis. They stand in for $past, which Icarus does not support.
  reg [63:0] fy_before;
  reg [33:0] fy_sum_before;
  reg [47:0] sb_before;
  reg [63:0] bd_before;

  always @(posedge clk) begin
    fy_before <= {f_i, f_q, y_i, y_q};
    fy_sum_before <= {f_sum, y_sum};
    if (!rst && !valid[0]) begin
      assert ({f_i, f_q, y_i, y_q} == fy_before)
        else $error("weight_lane: F or Y operand changed without valid data");
    end
    if (!rst && !valid[1]) begin
      assert ({f_sum, y_sum} == fy_sum_before)
        else $error("weight_lane: F or Y sum changed without valid data");
    end
  end

  always @(posedge clk_fb) begin
    sb_before <= {scale, b_i, b_q};
    bd_before <= {bs_i, bs_q, d_i, d_q};
    if (!rst && !feedback[0]) begin
      assert ({scale, b_i, b_q} == sb_before)
        else $error("weight_lane: s or B operand changed without valid data");
    end
    if (!rst && !feedback[3]) begin
      assert ({bs_i, bs_q, d_i, d_q} == bd_before)
        else $error("weight_lane: Bs or D operand changed without valid data");
    end
  end

endmodule
