// One weighting lane computes Z = sat16(rnd(F*Y - Bs*D, 11)), with
// Bs = sat16(rnd(s*B, 14)), for one bin a cycle. The feedforward path runs on
// the lane clock and the feedback path on clk_fb, which is stopped in pass 1.
// Every 16-bit multiply is split into byte products in one stage and summed
// in the next, and F*Y takes three multiplies instead of four. There are
// eight register stages, and Z leaves combinationally from the last one.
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
  reg [7:0] valid;
  reg [5:0] feedback;

  always @(posedge clk) begin
    if (rst) begin
      valid <= 8'd0;
      feedback <= 6'd0;
    end else begin
      valid <= {valid[6:0], in_valid};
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

  // The scale feeds four byte products per bit, so each component gets its
  // own copy. The Q copy is stored inverted because synthesis merges
  // registers with the same input.
  reg [15:0] scale_i;
  reg [15:0] scale_q_n;
  reg signed [15:0] b_i;
  reg signed [15:0] b_q;
  reg [31:0] d_stage0;

  always @(posedge clk_fb) begin
    if (in_valid & ~in_first) begin
      scale_i <= in_scale;
      scale_q_n <= ~in_scale;
      b_i <= in_b[15:0];
      b_q <= in_b[31:16];
      d_stage0 <= in_d;
    end
  end

  wire [15:0] scale_q = ~scale_q_n;

  // The registers after the operands load every cycle, which costs no
  // toggles while the operands hold.

  // Stage 1: F*Y pre-adds
  // k1 = y_i (f_i + f_q), k2 = f_i (y_q - y_i), k3 = f_q (y_i + y_q),
  // then A.I = k1 - k3 and A.Q = k1 + k2.
  reg signed [15:0] k1_x;
  reg signed [16:0] k1_w;
  reg signed [15:0] k2_x;
  reg signed [16:0] k2_w;
  reg signed [15:0] k3_x;
  reg signed [16:0] k3_w;

  always @(posedge clk) begin
    k1_x <= y_i;
    k1_w <= f_i + f_q;
    k2_x <= f_i;
    k2_w <= y_q - y_i;
    k3_x <= f_q;
    k3_w <= y_i + y_q;
  end

  // Stage 1: s*B byte products
  // s*b = (s_high b_high << 16) + (s_low b_high + s_high b_low << 8)
  // + s_low b_low, with s unsigned and the low byte of b unsigned. The
  // rounding of Bs needs the sign of s*b, which is known from the operands.
  wire signed [8:0] scale_i_low = {1'b0, scale_i[7:0]};
  wire signed [8:0] scale_i_high = {1'b0, scale_i[15:8]};
  wire signed [8:0] scale_q_low = {1'b0, scale_q[7:0]};
  wire signed [8:0] scale_q_high = {1'b0, scale_q[15:8]};
  wire signed [7:0] b_i_high = b_i[15:8];
  wire signed [7:0] b_q_high = b_q[15:8];
  reg [15:0] sb_i_ll;
  reg signed [15:0] sb_i_lh;
  reg [15:0] sb_i_hl;
  reg signed [15:0] sb_i_hh;
  reg [15:0] sb_q_ll;
  reg signed [15:0] sb_q_lh;
  reg [15:0] sb_q_hl;
  reg signed [15:0] sb_q_hh;
  reg [1:0] sb_negative1;
  reg [31:0] d_stage1;

  always @(posedge clk_fb) begin
    sb_i_ll <= scale_i[7:0] * b_i[7:0];
    sb_i_lh <= scale_i_low * b_i_high;
    sb_i_hl <= scale_i[15:8] * b_i[7:0];
    sb_i_hh <= scale_i_high * b_i_high;
    sb_q_ll <= scale_q[7:0] * b_q[7:0];
    sb_q_lh <= scale_q_low * b_q_high;
    sb_q_hl <= scale_q[15:8] * b_q[7:0];
    sb_q_hh <= scale_q_high * b_q_high;
    sb_negative1[0] <= b_i[15] & (scale_i != 16'd0);
    sb_negative1[1] <= b_q[15] & (scale_q != 16'd0);
    d_stage1 <= d_stage0;
  end

  // Stage 2: F*Y byte products
  // x w = (x_high w_high << 17) + (x_low w_high << 9) + (x_high w_low << 8)
  // + x_low w_low, where w_low is the unsigned low nine bits of the 17-bit
  // pre-add. The outer two products do not overlap and are stored as one word.
  wire signed [8:0] k1_x_low = {1'b0, k1_x[7:0]};
  wire signed [8:0] k2_x_low = {1'b0, k2_x[7:0]};
  wire signed [8:0] k3_x_low = {1'b0, k3_x[7:0]};
  wire signed [7:0] k1_x_high = k1_x[15:8];
  wire signed [7:0] k2_x_high = k2_x[15:8];
  wire signed [7:0] k3_x_high = k3_x[15:8];
  wire signed [9:0] k1_w_low = {1'b0, k1_w[8:0]};
  wire signed [9:0] k2_w_low = {1'b0, k2_w[8:0]};
  wire signed [9:0] k3_w_low = {1'b0, k3_w[8:0]};
  wire signed [7:0] k1_w_high = k1_w[16:9];
  wire signed [7:0] k2_w_high = k2_w[16:9];
  wire signed [7:0] k3_w_high = k3_w[16:9];
  reg signed [32:0] k1_outer;
  reg signed [15:0] k1_lh;
  reg signed [16:0] k1_hl;
  reg signed [32:0] k2_outer;
  reg signed [15:0] k2_lh;
  reg signed [16:0] k2_hl;
  reg signed [32:0] k3_outer;
  reg signed [15:0] k3_lh;
  reg signed [16:0] k3_hl;
  wire signed [15:0] k1_hh = k1_x_high * k1_w_high;
  wire signed [15:0] k2_hh = k2_x_high * k2_w_high;
  wire signed [15:0] k3_hh = k3_x_high * k3_w_high;
  wire [16:0] k1_ll = k1_x[7:0] * k1_w[8:0];
  wire [16:0] k2_ll = k2_x[7:0] * k2_w[8:0];
  wire [16:0] k3_ll = k3_x[7:0] * k3_w[8:0];

  always @(posedge clk) begin
    k1_outer <= {k1_hh, k1_ll};
    k1_lh <= k1_x_low * k1_w_high;
    k1_hl <= k1_x_high * k1_w_low;
    k2_outer <= {k2_hh, k2_ll};
    k2_lh <= k2_x_low * k2_w_high;
    k2_hl <= k2_x_high * k2_w_low;
    k3_outer <= {k3_hh, k3_ll};
    k3_lh <= k3_x_low * k3_w_high;
    k3_hl <= k3_x_high * k3_w_low;
  end

  // Stage 2: s*B sums
  reg signed [32:0] sb_i;
  reg signed [32:0] sb_q;
  reg [1:0] sb_negative2;
  reg [31:0] d_stage2;

  always @(posedge clk_fb) begin
    sb_i <= {sb_i_hh[15], sb_i_hh, sb_i_ll} + {{9{sb_i_lh[15]}}, sb_i_lh, 8'd0} + {9'd0, sb_i_hl, 8'd0};
    sb_q <= {sb_q_hh[15], sb_q_hh, sb_q_ll} + {{9{sb_q_lh[15]}}, sb_q_lh, 8'd0} + {9'd0, sb_q_hl, 8'd0};
    sb_negative2 <= sb_negative1;
    d_stage2 <= d_stage1;
  end

  // Stage 3: F*Y products
  reg signed [32:0] k1;
  reg signed [32:0] k2;
  reg signed [32:0] k3;

  always @(posedge clk) begin
    k1 <= k1_outer + {{8{k1_lh[15]}}, k1_lh, 9'd0} + {{8{k1_hl[16]}}, k1_hl, 8'd0};
    k2 <= k2_outer + {{8{k2_lh[15]}}, k2_lh, 9'd0} + {{8{k2_hl[16]}}, k2_hl, 8'd0};
    k3 <= k3_outer + {{8{k3_lh[15]}}, k3_lh, 9'd0} + {{8{k3_hl[16]}}, k3_hl, 8'd0};
  end

  // Stage 3: Bs = sat16(rnd(s*B, 14))
  // Bs and D feed two products each, so each product gets its own copy,
  // every second one inverted to keep synthesis from merging them.
  wire [32:0] sb_offset_i = sb_negative2[0] ? 33'd8191 : 33'd8192;
  wire [32:0] sb_offset_q = sb_negative2[1] ? 33'd8191 : 33'd8192;
  wire [32:0] sb_round_i = sb_i + sb_offset_i;
  wire [32:0] sb_round_q = sb_q + sb_offset_q;
  wire [18:0] sb_shift_i = sb_round_i[32:14];
  wire [18:0] sb_shift_q = sb_round_q[32:14];
  wire sb_over_i = sb_shift_i[18:15] != {4{sb_shift_i[18]}};
  wire sb_over_q = sb_shift_q[18:15] != {4{sb_shift_q[18]}};
  wire [15:0] sb_limit_i = sb_shift_i[18] ? 16'h8000 : 16'h7fff;
  wire [15:0] sb_limit_q = sb_shift_q[18] ? 16'h8000 : 16'h7fff;
  wire [15:0] bs_next_i = sb_over_i ? sb_limit_i : sb_shift_i[15:0];
  wire [15:0] bs_next_q = sb_over_q ? sb_limit_q : sb_shift_q[15:0];

  reg [15:0] bs_i_ii;
  reg [15:0] bs_i_iq_n;
  reg [15:0] bs_q_qq;
  reg [15:0] bs_q_qi_n;
  reg [15:0] d_i_ii;
  reg [15:0] d_i_qi_n;
  reg [15:0] d_q_qq;
  reg [15:0] d_q_iq_n;

  always @(posedge clk_fb) begin
    if (feedback[2]) begin
      bs_i_ii <= bs_next_i;
      bs_i_iq_n <= ~bs_next_i;
      bs_q_qq <= bs_next_q;
      bs_q_qi_n <= ~bs_next_q;
      d_i_ii <= d_stage2[15:0];
      d_i_qi_n <= ~d_stage2[15:0];
      d_q_qq <= d_stage2[31:16];
      d_q_iq_n <= ~d_stage2[31:16];
    end
  end

  // Stage 4: A = F*Y, plus 1023 for the rounding of Z
  reg signed [33:0] a_i;
  reg signed [33:0] a_q;

  always @(posedge clk) begin
    a_i <= k1 - k3 + 34'sd1023;
    a_q <= k1 + k2 + 34'sd1023;
  end

  // Stage 4: Bs*D byte products, ii = Bs.I D.I and so on
  wire [15:0] bs_i_iq = ~bs_i_iq_n;
  wire [15:0] bs_q_qi = ~bs_q_qi_n;
  wire [15:0] d_i_qi = ~d_i_qi_n;
  wire [15:0] d_q_iq = ~d_q_iq_n;
  wire signed [8:0] ii_bs_low = {1'b0, bs_i_ii[7:0]};
  wire signed [8:0] qq_bs_low = {1'b0, bs_q_qq[7:0]};
  wire signed [8:0] iq_bs_low = {1'b0, bs_i_iq[7:0]};
  wire signed [8:0] qi_bs_low = {1'b0, bs_q_qi[7:0]};
  wire signed [7:0] ii_bs_high = bs_i_ii[15:8];
  wire signed [7:0] qq_bs_high = bs_q_qq[15:8];
  wire signed [7:0] iq_bs_high = bs_i_iq[15:8];
  wire signed [7:0] qi_bs_high = bs_q_qi[15:8];
  wire signed [8:0] ii_d_low = {1'b0, d_i_ii[7:0]};
  wire signed [8:0] qq_d_low = {1'b0, d_q_qq[7:0]};
  wire signed [8:0] iq_d_low = {1'b0, d_q_iq[7:0]};
  wire signed [8:0] qi_d_low = {1'b0, d_i_qi[7:0]};
  wire signed [7:0] ii_d_high = d_i_ii[15:8];
  wire signed [7:0] qq_d_high = d_q_qq[15:8];
  wire signed [7:0] iq_d_high = d_q_iq[15:8];
  wire signed [7:0] qi_d_high = d_i_qi[15:8];
  wire [15:0] ii_ll = bs_i_ii[7:0] * d_i_ii[7:0];
  wire [15:0] qq_ll = bs_q_qq[7:0] * d_q_qq[7:0];
  wire [15:0] iq_ll = bs_i_iq[7:0] * d_q_iq[7:0];
  wire [15:0] qi_ll = bs_q_qi[7:0] * d_i_qi[7:0];
  wire signed [15:0] ii_hh = ii_bs_high * ii_d_high;
  wire signed [15:0] qq_hh = qq_bs_high * qq_d_high;
  wire signed [15:0] iq_hh = iq_bs_high * iq_d_high;
  wire signed [15:0] qi_hh = qi_bs_high * qi_d_high;
  reg signed [31:0] ii_outer;
  reg signed [15:0] ii_lh;
  reg signed [15:0] ii_hl;
  reg signed [31:0] qq_outer;
  reg signed [15:0] qq_lh;
  reg signed [15:0] qq_hl;
  reg signed [31:0] iq_outer;
  reg signed [15:0] iq_lh;
  reg signed [15:0] iq_hl;
  reg signed [31:0] qi_outer;
  reg signed [15:0] qi_lh;
  reg signed [15:0] qi_hl;

  always @(posedge clk_fb) begin
    ii_outer <= {ii_hh, ii_ll};
    ii_lh <= ii_bs_low * ii_d_high;
    ii_hl <= ii_bs_high * ii_d_low;
    qq_outer <= {qq_hh, qq_ll};
    qq_lh <= qq_bs_low * qq_d_high;
    qq_hl <= qq_bs_high * qq_d_low;
    iq_outer <= {iq_hh, iq_ll};
    iq_lh <= iq_bs_low * iq_d_high;
    iq_hl <= iq_bs_high * iq_d_low;
    qi_outer <= {qi_hh, qi_ll};
    qi_lh <= qi_bs_low * qi_d_high;
    qi_hl <= qi_bs_high * qi_d_low;
  end

  // Stage 5: C = Bs*D as outer words plus middle terms shifted by 8
  reg signed [33:0] a_stage5_i;
  reg signed [33:0] a_stage5_q;

  always @(posedge clk) begin
    a_stage5_i <= a_i;
    a_stage5_q <= a_q;
  end

  reg signed [32:0] c_outer_i;
  reg signed [32:0] c_outer_q;
  reg signed [17:0] c_middle_i;
  reg signed [17:0] c_middle_q;

  always @(posedge clk_fb) begin
    c_outer_i <= ii_outer - qq_outer;
    c_outer_q <= iq_outer + qi_outer;
    c_middle_i <= ii_lh + ii_hl - qq_lh - qq_hl;
    c_middle_q <= iq_lh + iq_hl + qi_lh + qi_hl;
  end

  // Stage 6: A - C outer words
  // The C registers hold stale values in pass 1, so the flag of this bin
  // selects zero instead.
  wire signed [32:0] c_outer_used_i = feedback[5] ? c_outer_i : 33'sd0;
  wire signed [32:0] c_outer_used_q = feedback[5] ? c_outer_q : 33'sd0;
  reg signed [34:0] partial_i;
  reg signed [34:0] partial_q;
  reg signed [17:0] middle_i;
  reg signed [17:0] middle_q;

  always @(posedge clk) begin
    partial_i <= a_stage5_i - c_outer_used_i;
    partial_q <= a_stage5_q - c_outer_used_q;
    middle_i <= feedback[5] ? c_middle_i : 18'sd0;
    middle_q <= feedback[5] ? c_middle_q : 18'sd0;
  end

  // Stage 7: v = A - C + 1023, which fits in 34 bits
  // The low eleven bits of v depend only on the low bits of the operands, so
  // whether they are all ones is registered here beside v.
  reg signed [33:0] sum_i;
  reg signed [33:0] sum_q;
  reg sum_low_ones_i;
  reg sum_low_ones_q;
  wire [2:0] low_high_i = partial_i[10:8] - middle_i[2:0];
  wire [2:0] low_high_q = partial_q[10:8] - middle_q[2:0];

  always @(posedge clk) begin
    sum_i <= partial_i - {{9{middle_i[17]}}, middle_i, 8'd0};
    sum_q <= partial_q - {{9{middle_q[17]}}, middle_q, 8'd0};
    sum_low_ones_i <= (&partial_i[7:0]) & (&low_high_i);
    sum_low_ones_q <= (&partial_q[7:0]) & (&low_high_q);
  end

  // Output: Z = sat16(rnd(A - C, 11)) = sat16((v + (v >= 0)) >> 11)
  // The carry reaches bit 11 only when the low eleven bits of v are all ones.
  // The limits are found from v itself rather than from the incremented
  // value, to keep the output path to the write register short.
  wire carry_i = ~sum_i[33] & sum_low_ones_i;
  wire carry_q = ~sum_q[33] & sum_low_ones_q;
  wire [15:0] z_round_i = sum_i[26:11] + {15'd0, carry_i};
  wire [15:0] z_round_q = sum_q[26:11] + {15'd0, carry_q};
  wire z_under_i = sum_i[33] & ~(&sum_i[32:26]);
  wire z_under_q = sum_q[33] & ~(&sum_q[32:26]);
  wire z_over_i = ~sum_i[33] & ((|sum_i[32:26]) | (carry_i & (&sum_i[25:11])));
  wire z_over_q = ~sum_q[33] & ((|sum_q[32:26]) | (carry_q & (&sum_q[25:11])));

  assign out_valid = valid[7];
  assign out_z[15:0] = z_under_i ? 16'h8000 : z_over_i ? 16'h7fff : z_round_i;
  assign out_z[31:16] = z_under_q ? 16'h8000 : z_over_q ? 16'h7fff : z_round_q;

  // Idle operand check
  // The copies below serve only the assertions and are removed in
  // synthesis. They stand in for $past, which Icarus does not support.
  reg [63:0] fy_before;
  reg [98:0] pre_add_before;
  reg [63:0] sb_before;
  reg [127:0] bd_before;

  always @(posedge clk) begin
    fy_before <= {f_i, f_q, y_i, y_q};
    pre_add_before <= {k1_x, k1_w, k2_x, k2_w, k3_x, k3_w};
    if (!rst && !valid[0]) begin
      assert ({f_i, f_q, y_i, y_q} === fy_before)
        else $error("weight_lane: F or Y operand changed without valid data");
    end
    if (!rst && !valid[1]) begin
      assert ({k1_x, k1_w, k2_x, k2_w, k3_x, k3_w} === pre_add_before)
        else $error("weight_lane: F*Y pre-add changed without valid data");
    end
  end

  always @(posedge clk_fb) begin
    sb_before <= {scale_i, scale_q_n, b_i, b_q};
    bd_before <= {bs_i_ii, bs_i_iq_n, bs_q_qq, bs_q_qi_n, d_i_ii, d_i_qi_n, d_q_qq, d_q_iq_n};
    if (!rst && !feedback[0]) begin
      assert ({scale_i, scale_q_n, b_i, b_q} === sb_before)
        else $error("weight_lane: s or B operand changed without valid data");
    end
    if (!rst && !feedback[3]) begin
      assert ({bs_i_ii, bs_i_iq_n, bs_q_qq, bs_q_qi_n, d_i_ii, d_i_qi_n, d_q_qq, d_q_iq_n} === bd_before)
        else $error("weight_lane: Bs or D operand changed without valid data");
    end
  end

endmodule
