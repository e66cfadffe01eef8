// One slicer lane subtracts the noise prediction
// q = rnd(c1*e[n-1] + c2*e[n-2], 8) from z' = sat16(z << 6), decides, and
// forms the new error from z' and the decision. The predictor runs on
// clk_pred, which is stopped in pass 1, where q is taken as zero. There are
// six register stages, and the error leaves combinationally from the last.
module slicer_lane (
  input clk,
  input clk_pred,
  input rst,
  input in_valid,
  input in_first,
  input [1:0] in_modulation,
  input in_guard,
  input in_odd,
  input [15:0] in_tap1,
  input [15:0] in_tap2,
  input [31:0] in_z,
  input [15:0] in_e1,
  input [15:0] in_e2,
  output out_valid,
  output [31:0] out_u,
  output [31:0] out_d,
  output [15:0] out_e
);

  localparam [1:0] BPSK = 2'd0;
  localparam [1:0] QPSK = 2'd1;

  // Stage flags
  reg [5:0] valid;
  reg [3:0] predict;

  always @(posedge clk) begin
    if (rst) begin
      valid <= 6'd0;
      predict <= 4'd0;
    end else begin
      valid <= {valid[4:0], in_valid};
      predict <= {predict[2:0], in_valid & ~in_first};
    end
  end

  // Decision mode and BPSK phase, {odd, mode} a stage
  wire [1:0] mode_in = in_guard ? BPSK : in_modulation;
  reg [14:0] decision_pipe;

  always @(posedge clk) begin
    decision_pipe <= {decision_pipe[11:0], in_odd, mode_in};
  end

  wire [1:0] mode = decision_pipe[13:12];
  wire odd = decision_pipe[14];

  // Stage 0: operands
  reg signed [15:0] z_i;
  reg signed [15:0] z_q;

  always @(posedge clk) begin
    if (in_valid) begin
      z_i <= in_z[15:0];
      z_q <= in_z[31:16];
    end
  end

  // Each tap feeds eight nibble products, so I and Q get their own copies.
  // The Q copies are stored inverted because synthesis merges registers
  // with the same input.
  reg signed [15:0] tap1_i;
  reg signed [15:0] tap1_q_n;
  reg signed [15:0] tap2_i;
  reg signed [15:0] tap2_q_n;
  reg signed [7:0] e1_i;
  reg signed [7:0] e1_q;
  reg signed [7:0] e2_i;
  reg signed [7:0] e2_q;

  always @(posedge clk_pred) begin
    if (in_valid & ~in_first) begin
      tap1_i <= in_tap1;
      tap1_q_n <= ~in_tap1;
      tap2_i <= in_tap2;
      tap2_q_n <= ~in_tap2;
      e1_i <= in_e1[7:0];
      e1_q <= in_e1[15:8];
      e2_i <= in_e2[7:0];
      e2_q <= in_e2[15:8];
    end
  end

  wire signed [15:0] tap1_q = ~tap1_q_n;
  wire signed [15:0] tap2_q = ~tap2_q_n;

  // The registers after the operands load every cycle, which costs no
  // toggles while the operands hold.

  // Stage 1: z' = sat16(z << 6), predictor partial products
  wire z_over_i = z_i[15:9] != {7{z_i[15]}};
  wire z_over_q = z_q[15:9] != {7{z_q[15]}};
  wire [15:0] z_limit_i = z_i[15] ? 16'h8000 : 16'h7fff;
  wire [15:0] z_limit_q = z_q[15] ? 16'h8000 : 16'h7fff;
  reg signed [15:0] zs1_i;
  reg signed [15:0] zs1_q;
  reg signed [15:0] zs2_i;
  reg signed [15:0] zs2_q;
  reg signed [15:0] zs3_i;
  reg signed [15:0] zs3_q;
  reg signed [15:0] zs4_i;
  reg signed [15:0] zs4_q;

  always @(posedge clk) begin
    zs1_i <= z_over_i ? z_limit_i : {z_i[9:0], 6'd0};
    zs1_q <= z_over_q ? z_limit_q : {z_q[9:0], 6'd0};
    zs2_i <= zs1_i;
    zs2_q <= zs1_q;
    zs3_i <= zs2_i;
    zs3_q <= zs2_q;
    zs4_i <= zs3_i;
    zs4_q <= zs3_q;
  end

  // Predictor products are formed as nibble partial products, with
  // c*e = (c*e_high << 4) + c*e_low and e_low taken as unsigned, and the
  // next stage adds all four together.
  wire signed [4:0] e1_i_low = {1'b0, e1_i[3:0]};
  wire signed [4:0] e1_q_low = {1'b0, e1_q[3:0]};
  wire signed [4:0] e2_i_low = {1'b0, e2_i[3:0]};
  wire signed [4:0] e2_q_low = {1'b0, e2_q[3:0]};
  wire signed [3:0] e1_i_high = e1_i[7:4];
  wire signed [3:0] e1_q_high = e1_q[7:4];
  wire signed [3:0] e2_i_high = e2_i[7:4];
  wire signed [3:0] e2_q_high = e2_q[7:4];
  reg signed [20:0] p1_i_low;
  reg signed [19:0] p1_i_high;
  reg signed [20:0] p1_q_low;
  reg signed [19:0] p1_q_high;
  reg signed [20:0] p2_i_low;
  reg signed [19:0] p2_i_high;
  reg signed [20:0] p2_q_low;
  reg signed [19:0] p2_q_high;

  always @(posedge clk_pred) begin
    p1_i_low <= tap1_i * e1_i_low;
    p1_i_high <= tap1_i * e1_i_high;
    p1_q_low <= tap1_q * e1_q_low;
    p1_q_high <= tap1_q * e1_q_high;
    p2_i_low <= tap2_i * e2_i_low;
    p2_i_high <= tap2_i * e2_i_high;
    p2_q_low <= tap2_q * e2_q_low;
    p2_q_high <= tap2_q * e2_q_high;
  end

  // Stage 2: high and low nibble sums, with 127 for the rounding of q
  reg signed [20:0] high_i;
  reg signed [20:0] high_q;
  reg signed [21:0] low_i;
  reg signed [21:0] low_q;

  always @(posedge clk_pred) begin
    high_i <= p1_i_high + p2_i_high;
    high_q <= p1_q_high + p2_q_high;
    low_i <= p1_i_low + p2_i_low + 22'sd127;
    low_q <= p1_q_low + p2_q_low + 22'sd127;
  end

  // Stage 3: v = c1*e[n-1] + c2*e[n-2] + 127
  reg signed [25:0] sum_i;
  reg signed [25:0] sum_q;

  always @(posedge clk_pred) begin
    sum_i <= $signed({high_i, 4'd0}) + low_i;
    sum_q <= $signed({high_q, 4'd0}) + low_q;
  end

  // Stage 4: u = sat16(z' - q), with q = (v + (v >= 0)) >> 8
  // The carry reaches bit 8 only when the low byte of v is all ones, and it
  // goes into the subtraction as a borrow. The v registers hold stale values
  // in pass 1, so the flag of this sample selects zero instead.
  wire signed [25:0] sum_used_i = predict[3] ? sum_i : 26'sd0;
  wire signed [25:0] sum_used_q = predict[3] ? sum_q : 26'sd0;
  wire carry_i = ~sum_used_i[25] & (sum_used_i[7:0] == 8'hff);
  wire carry_q = ~sum_used_q[25] & (sum_used_q[7:0] == 8'hff);
  wire signed [16:0] q_i = sum_used_i[24:8];
  wire signed [16:0] q_q = sum_used_q[24:8];
  wire signed [1:0] borrow_i = {1'b0, carry_i};
  wire signed [1:0] borrow_q = {1'b0, carry_q};
  wire signed [17:0] u_full_i = zs3_i - q_i - borrow_i;
  wire signed [17:0] u_full_q = zs3_q - q_q - borrow_q;
  wire u_over_i = u_full_i[17:15] != {3{u_full_i[17]}};
  wire u_over_q = u_full_q[17:15] != {3{u_full_q[17]}};
  wire [15:0] u_limit_i = u_full_i[17] ? 16'h8000 : 16'h7fff;
  wire [15:0] u_limit_q = u_full_q[17] ? 16'h8000 : 16'h7fff;
  reg signed [15:0] u4_i;
  reg signed [15:0] u4_q;

  always @(posedge clk) begin
    u4_i <= u_over_i ? u_limit_i : u_full_i[15:0];
    u4_q <= u_over_q ? u_limit_q : u_full_q[15:0];
  end

  // Stage 5: decision and z' - d
  reg signed [15:0] level_i;
  reg signed [15:0] level_q;

  always @(*) begin
    case (mode)
      BPSK: begin
        level_i = odd ? 16'sd0 : (u4_i < 0 ? -16'sd16384 : 16'sd16384);
        level_q = odd ? (u4_q < 0 ? -16'sd16384 : 16'sd16384) : 16'sd0;
      end
      QPSK: begin
        level_i = u4_i < 0 ? -16'sd11585 : 16'sd11585;
        level_q = u4_q < 0 ? -16'sd11585 : 16'sd11585;
      end
      default: begin
        if (u4_i >= 16'sd10362)
          level_i = 16'sd15543;
        else if (u4_i >= 16'sd0)
          level_i = 16'sd5181;
        else if (u4_i >= -16'sd10362)
          level_i = -16'sd5181;
        else
          level_i = -16'sd15543;
        if (u4_q >= 16'sd10362)
          level_q = 16'sd15543;
        else if (u4_q >= 16'sd0)
          level_q = 16'sd5181;
        else if (u4_q >= -16'sd10362)
          level_q = -16'sd5181;
        else
          level_q = -16'sd15543;
      end
    endcase
  end

  reg signed [15:0] u5_i;
  reg signed [15:0] u5_q;
  reg signed [15:0] d_i;
  reg signed [15:0] d_q;
  reg signed [16:0] diff_i;
  reg signed [16:0] diff_q;

  always @(posedge clk) begin
    u5_i <= u4_i;
    u5_q <= u4_q;
    d_i <= level_i;
    d_q <= level_q;
    diff_i <= zs4_i - level_i;
    diff_q <= zs4_q - level_q;
  end

  // Output: e = sat8(rnd(z' - d, 6))
  wire signed [17:0] diff_round_i = {diff_i[16], diff_i} + 18'sd31 + {17'd0, ~diff_i[16]};
  wire signed [17:0] diff_round_q = {diff_q[16], diff_q} + 18'sd31 + {17'd0, ~diff_q[16]};
  wire signed [11:0] e_shift_i = diff_round_i[17:6];
  wire signed [11:0] e_shift_q = diff_round_q[17:6];
  wire e_over_i = e_shift_i[11:7] != {5{e_shift_i[11]}};
  wire e_over_q = e_shift_q[11:7] != {5{e_shift_q[11]}};
  wire [7:0] e_limit_i = e_shift_i[11] ? 8'h80 : 8'h7f;
  wire [7:0] e_limit_q = e_shift_q[11] ? 8'h80 : 8'h7f;

  assign out_valid = valid[5];
  assign out_u = {u5_q, u5_i};
  assign out_d = {d_q, d_i};
  assign out_e[7:0] = e_over_i ? e_limit_i : e_shift_i[7:0];
  assign out_e[15:8] = e_over_q ? e_limit_q : e_shift_q[7:0];

  // Idle operand check
  // The copy below serves only the assertion and is removed in synthesis.
  // It stands in for $past, which Icarus does not support.
  reg [95:0] operands_before;

  always @(posedge clk_pred) begin
    operands_before <= {tap1_i, tap1_q_n, tap2_i, tap2_q_n, e1_i, e1_q, e2_i, e2_q};
    if (!rst && !predict[0]) begin
      assert ({tap1_i, tap1_q_n, tap2_i, tap2_q_n, e1_i, e1_q, e2_i, e2_q} === operands_before)
        else $error("slicer_lane: predictor operand changed without valid data");
    end
  end

endmodule
