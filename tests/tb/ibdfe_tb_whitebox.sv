// White-box checks of the RTL, bound into its modules by run_bench.sh only
`timescale 1ns/1ps

// A unit's gated clock may pulse from the edge that takes its start pulse to
// the edge after the one that takes its done pulse, and while the
// synchronized reset forces the gates open. The qualifier picks the passes in
// which the gate belongs to the unit at all (pass 2 and 3 for the feedback
// multipliers and the noise predictor).
module ibdfe_tb_gate_window #(
  parameter string GATE = "gate"
) (
  input gated_clk,
  input rst,
  input start,
  input done,
  input qualifier
);

  bit armed = 0;
  bit running = 0;
  bit grace = 0;

  always @(posedge gated_clk) begin
    if (armed && !(rst || grace || running || (start && qualifier)))
      $error("%s: gated clock pulses while its unit is idle", GATE);

    if (rst) begin
      armed = 1;
      running = 0;
    end else if (start && qualifier) begin
      running = 1;
    end
    if (done)
      running = 0;
    grace = rst || done;
  end

endmodule

// Multiplier operands may change only on an edge that takes valid data. The
// value before an edge is the one loaded on the edge before it, so two
// successive samples bracket exactly one load.
module ibdfe_tb_held_operands #(
  parameter string GROUP = "operands",
  parameter int WIDTH = 64
) (
  input             clk,
  input             load,
  input [WIDTH-1:0] operands
);

  bit               armed = 0;
  bit               loaded = 0;
  logic [WIDTH-1:0] previous;

  always @(posedge clk) begin
    if (armed && !loaded && operands !== previous)
      $error("%s changed on an edge without valid data", GROUP);
    armed = 1;
    loaded = load;
    previous = operands;
  end

endmodule

// Transform state
// The radix-2 flag marks stage 5 and nothing else, and one edge in reset
// empties the butterfly pipeline.
module ibdfe_tb_transform_state (
  input        clk,
  input        rst,
  input  [2:0] stage,
  input        radix2,
  input        radix2_inverted,
  input [10:4] pair_token,
  input        radix2_token,
  input  [2:1] read_valid,
  input  [1:0] ft_rd_en,
  input  [1:0] ft_wr_en,
  input        done
);

  bit armed = 0;
  bit reset_before = 0;

  always @(posedge clk) begin
    if (armed && (radix2 !== (stage == 3'd5) || radix2_inverted !== !radix2))
      $error("transform: radix2 %0b, radix2_inverted %0b in stage %0d", radix2, radix2_inverted, stage);
    if (reset_before && (pair_token != 0 || radix2_token || read_valid != 0 || ft_rd_en != 0 ||
                         ft_wr_en != 0 || done || stage != 0))
      $error("transform: pipeline not cleared by the reset (pair_token %07b)", pair_token);
    reset_before = rst;
    if (rst)
      armed = 1;
  end

endmodule

// Error reads of one slice
// A slice of pass 2 or later reads the prefill word and then every word of
// the error window once: 1 + 128 reads in a full slice, 1 + 112 in the last
// one, whose window starts at word 15. A first-pass slice reads none.
module ibdfe_tb_error_reads (
  input clk,
  input rst,
  input start,
  input first_pass,
  input last_pass,
  input done,
  input err_ren
);

  bit armed = 0;
  bit running = 0;
  int expected;
  int reads;

  always @(posedge clk) begin
    if (rst) begin
      armed = 1;
      running = 0;
    end else begin
      if (running && err_ren)
        reads++;
      if (running && done) begin
        if (reads != expected)
          $error("slicer: %0d u_err reads in a slice, expected %0d", reads, expected);
        running = 0;
      end
      if (armed && start) begin
        running = 1;
        reads = 0;
        expected = first_pass ? 0 : last_pass ? 113 : 129;
      end
    end
  end

endmodule

// Reset synchronizer: the reset stays asserted until the second clock edge
// that samples rst_n high has passed.
module ibdfe_tb_reset_release (
  input clk,
  input rst_n,
  input rst
);

  bit armed = 0;
  int high_edges = 0;

  always @(negedge rst_n)
    high_edges = 0;

  always @(posedge clk) begin
    if (armed && rst !== (high_edges < 2))
      $error("reset_sync: rst %0b after %0d edges with rst_n high", rst, high_edges);
    if (!rst_n) begin
      armed = 1;
      high_edges = 0;
    end else if (high_edges < 2) begin
      high_edges++;
    end
  end

endmodule

// Binds
bind fft_engine ibdfe_tb_gate_window #(.GATE("u_cg_fft")) transform_gate (
  .gated_clk(clk), .rst(rst), .start(start), .done(done), .qualifier(1'b1)
);

bind weighting ibdfe_tb_gate_window #(.GATE("u_cg_wlane")) lane_gate (
  .gated_clk(clk_lane[0]), .rst(rst), .start(start), .done(done), .qualifier(1'b1)
);

bind weighting ibdfe_tb_gate_window #(.GATE("u_cg_wfb")) feedback_gate (
  .gated_clk(clk_fb), .rst(rst), .start(start), .done(done), .qualifier(!first_pass)
);

bind slicer ibdfe_tb_gate_window #(.GATE("u_cg_slane")) lane_gate (
  .gated_clk(clk_lane[0]), .rst(rst), .start(start), .done(done), .qualifier(1'b1)
);

bind slicer ibdfe_tb_gate_window #(.GATE("u_cg_pred")) predictor_gate (
  .gated_clk(clk_pred), .rst(rst), .start(start), .done(done), .qualifier(!first_pass)
);

bind weight_lane ibdfe_tb_held_operands #(.GROUP("weight_lane F and Y"), .WIDTH(64)) feedforward_operands (
  .clk(clk), .load(in_valid), .operands({f_i, f_q, y_i, y_q})
);

bind weight_lane ibdfe_tb_held_operands #(.GROUP("weight_lane s and B"), .WIDTH(64)) feedback_operands (
  .clk(clk_fb), .load(in_valid && !in_first), .operands({scale_i, scale_q_n, b_i, b_q})
);

bind weight_lane ibdfe_tb_held_operands #(.GROUP("weight_lane Bs and D"), .WIDTH(128)) product_operands (
  .clk(clk_fb), .load(feedback[2]),
  .operands({bs_i_ii, bs_i_iq_n, bs_q_qq, bs_q_qi_n, d_i_ii, d_i_qi_n, d_q_qq, d_q_iq_n})
);

bind twiddle_gen ibdfe_tb_held_operands #(.GROUP("twiddle_gen lookup"), .WIDTH(33)) lookup_registers (
  .clk(clk), .load(load_lookup),
  .operands({cos_magnitude, sin_magnitude, cos_first, sin_first, cos_negative_late, d_negative_late, zero_angle_late})
);

bind fft_engine ibdfe_tb_transform_state transform_state (
  .clk(clk), .rst(rst), .stage(stage), .radix2(radix2), .radix2_inverted(radix2_inverted),
  .pair_token(pair_token), .radix2_token(radix2_token), .read_valid(read_valid),
  .ft_rd_en(ft_rd_en), .ft_wr_en(ft_wr_en), .done(done)
);

bind slicer ibdfe_tb_error_reads error_reads (
  .clk(clk_ctl), .rst(rst), .start(start), .first_pass(first_pass), .last_pass(last_pass),
  .done(done), .err_ren(err_ren)
);

bind reset_sync ibdfe_tb_reset_release release_check (
  .clk(clk), .rst_n(rst_n), .rst(rst)
);
