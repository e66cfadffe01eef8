// The slicer takes the time samples in natural order, LANES a cycle, reading
// z at p(n) in set B and the previous pass's errors from u_err. Except in the
// last pass it writes the decisions to set A as natural pairs and the new
// errors to u_err, four a word, into the words it has already read. In the
// last pass it sends u of positions 64 to 511 to stream_out, and issues a
// sample only when the symbol FIFO has room for everything in flight.
module slicer #(
  parameter LANES = 1
) (
  input clk_ctl,
  input [LANES-1:0] clk_lane,
  input clk_pred,
  input rst,
  input start,
  input first_pass,
  input last_pass,
  input [1:0] modulation,
  input [15:0] tap1,
  input [15:0] tap2,
  output done,
  output [1:0] sl_rd_en,
  output sl_rd_set,
  output [7:0] sl_rd_word0,
  output [7:0] sl_rd_word1,
  output [1:0] sl_wr_en,
  output sl_wr_set,
  output [7:0] sl_wr_word0,
  output [7:0] sl_wr_word1,
  output [63:0] sl_wr_data0,
  output [63:0] sl_wr_data1,
  input [63:0] rd_data0,
  input [63:0] rd_data1,
  output err_ren,
  output [6:0] err_raddr,
  input [63:0] err_rdata,
  output err_wen,
  output [6:0] err_waddr,
  output [63:0] err_wdata,
  output sym_valid,
  output [1:0] sym_count,
  output [63:0] sym_data,
  output sym_last,
  input [6:0] fifo_free
);

  localparam [8:0] STEP = LANES[8:0];
  localparam [8:0] LAST_SYMBOL = 9'd511 - STEP + 9'd1;

  // Phase settings
  reg first;
  reg last;
  reg [1:0] mode;

  always @(posedge clk_ctl) begin
    if (start) begin
      first <= first_pass;
      last <= last_pass;
      mode <= modulation;
    end
  end

  // Symbol credit
  // A symbol counts as in flight from its issue until the cycle after it is
  // handed over, so the check stays safe if fifo_free lags the FIFO count by
  // one cycle.
  reg sym_valid_q;
  reg [6:0] in_flight;
  reg handed;
  wire [7:0] credit_need = {1'b0, in_flight} + {1'b0, STEP[6:0]};
  wire credit_ok = {1'b0, fifo_free} >= credit_need;

  // Issue
  reg pending;
  reg prefill;
  reg [8:0] next_symbol;
  reg rd_en_q;
  reg [8:0] request_symbol;
  wire issue = pending & (~last | credit_ok);

  always @(posedge clk_ctl) begin
    if (rst) begin
      pending <= 1'b0;
      prefill <= 1'b0;
      rd_en_q <= 1'b0;
    end else begin
      pending <= start | (pending & ~(issue & (next_symbol == LAST_SYMBOL)));
      prefill <= start;
      rd_en_q <= issue;
    end
  end

  always @(posedge clk_ctl) begin
    if (start) begin
      next_symbol <= last_pass ? 9'd64 : 9'd0;
    end else if (issue) begin
      next_symbol <= next_symbol + STEP;
    end
    if (issue) begin
      request_symbol <= next_symbol;
    end
  end

  always @(posedge clk_ctl) begin
    if (rst) begin
      in_flight <= 7'd0;
      handed <= 1'b0;
    end else begin
      in_flight <= in_flight + (issue & last ? STEP[6:0] : 7'd0) - (handed ? STEP[6:0] : 7'd0);
      handed <= sym_valid_q;
    end
  end

  // Sample n lies at p(n) = {n[1:0], n[3:2], n[5:4], n[7:6], n[8]}
  wire [7:0] word0 = {request_symbol[1:0], request_symbol[3:2], request_symbol[5:4], request_symbol[7:6]};

  assign sl_rd_en = {(LANES == 2) & rd_en_q, rd_en_q};
  assign sl_rd_set = 1'b1;
  assign sl_rd_word0 = word0;
  assign sl_rd_word1 = word0 | 8'h40;

  // Previous errors
  // Symbol n needs e[n-1] and e[n-2], so the reads run one word ahead of
  // the samples, starting with the word of e[n0-2] (127, or 15 in the last
  // pass). After the two prefill reads, the window steps when the last
  // sample that needs its older word is issued, and the new word arrives as
  // that sample reaches the lane. The window still steps at the end, where
  // no word is left to read.
  reg err_ren_q;
  reg err_step_q;
  reg [6:0] err_raddr_q;
  reg [7:0] err_left;
  wire err_trigger = (LANES == 2) ? (request_symbol[1:0] == 2'd0) : (request_symbol[1:0] == 2'd1);
  wire err_step = (prefill | (rd_en_q & err_trigger)) & ~first;
  wire err_more = err_step & (err_left != 8'd0);

  always @(posedge clk_ctl) begin
    if (rst) begin
      err_ren_q <= 1'b0;
      err_step_q <= 1'b0;
    end else begin
      err_ren_q <= (start & ~first_pass) | err_more;
      err_step_q <= (start & ~first_pass) | err_step;
    end
  end

  always @(posedge clk_ctl) begin
    if (start) begin
      err_raddr_q <= last_pass ? 7'd15 : 7'd127;
      err_left <= last_pass ? 8'd112 : 8'd128;
    end else if (err_more) begin
      err_raddr_q <= err_raddr_q + 7'd1;
      err_left <= err_left - 8'd1;
    end
  end

  assign err_ren = err_ren_q;
  assign err_raddr = err_raddr_q;

  // Error window, the newest word above the one before it
  reg err_returning;
  reg [63:0] err_high;
  reg [63:0] err_low;

  always @(posedge clk_ctl) begin
    if (rst) begin
      err_returning <= 1'b0;
    end else begin
      err_returning <= err_step_q;
    end
  end

  always @(posedge clk_ctl) begin
    if (err_returning) begin
      err_high <= err_rdata;
      err_low <= err_high;
    end
  end

  // Read return, two cycles after the request
  reg [1:0] returning;
  reg [8:0] return_symbol1;
  reg [8:0] return_symbol2;

  always @(posedge clk_ctl) begin
    if (rst) begin
      returning <= 2'b00;
    end else begin
      returning <= {returning[0], rd_en_q};
    end
  end

  always @(posedge clk_ctl) begin
    if (rd_en_q) begin
      return_symbol1 <= request_symbol;
    end
    if (returning[0]) begin
      return_symbol2 <= return_symbol1;
    end
  end

  // Lane inputs
  // The window field of e[n-2] is (n - 2) mod 4, and e[n-1] follows it.
  wire [127:0] window = {err_high, err_low};
  wire [1:0] field = {~return_symbol2[1], return_symbol2[0]};
  wire [15:0] window_e0 = window[{field, 4'd0} +: 16];
  wire [15:0] window_e1 = window[{field, 4'd0} + 16 +: 16];
  wire [15:0] window_e2 = window[{field, 4'd0} + 32 +: 16];
  wire guard = return_symbol2[8:6] == 3'd0;
  wire half = return_symbol2[8];

  wire [LANES*32-1:0] lane_z;
  wire [LANES*16-1:0] lane_e1;
  wire [LANES*16-1:0] lane_e2;
  wire [LANES-1:0] lane_odd;

  assign lane_z[31:0] = half ? rd_data0[63:32] : rd_data0[31:0];
  assign lane_e2[15:0] = window_e0;
  assign lane_e1[15:0] = window_e1;
  assign lane_odd[0] = (LANES == 1) & return_symbol2[0];

  generate
    if (LANES == 2) begin : second_lane_data
      assign lane_z[63:32] = half ? rd_data1[63:32] : rd_data1[31:0];
      assign lane_e2[31:16] = window_e1;
      assign lane_e1[31:16] = window_e2;
      assign lane_odd[1] = 1'b1;
    end
  endgenerate

  // Lanes
  wire [LANES-1:0] lane_valid;
  wire [LANES*32-1:0] lane_u;
  wire [LANES*32-1:0] lane_d;
  wire [LANES*16-1:0] lane_e;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
      slicer_lane u_lane (
        .clk(clk_lane[lane]),
        .clk_pred(clk_pred),
        .rst(rst),
        .in_valid(returning[1]),
        .in_first(first),
        .in_modulation(mode),
        .in_guard(guard),
        .in_odd(lane_odd[lane]),
        .in_tap1(tap1),
        .in_tap2(tap2),
        .in_z(lane_z[lane*32 +: 32]),
        .in_e1(lane_e1[lane*16 +: 16]),
        .in_e2(lane_e2[lane*16 +: 16]),
        .out_valid(lane_valid[lane]),
        .out_u(lane_u[lane*32 +: 32]),
        .out_d(lane_d[lane*32 +: 32]),
        .out_e(lane_e[lane*16 +: 16])
      );
    end
  endgenerate

  // Results
  reg [8:0] out_symbol;
  wire store = lane_valid[0] & ~last;
  wire emit = lane_valid[0] & last;

  always @(posedge clk_ctl) begin
    if (start) begin
      out_symbol <= last_pass ? 9'd64 : 9'd0;
    end else if (lane_valid[0]) begin
      out_symbol <= out_symbol + STEP;
    end
  end

  // Decision pairs to set A
  reg wr_en_q;
  reg [7:0] wr_word_q;
  reg [63:0] wr_data_q;

  always @(posedge clk_ctl) begin
    if (rst) begin
      wr_en_q <= 1'b0;
    end else begin
      wr_en_q <= store & ((LANES == 2) | out_symbol[0]);
    end
  end

  always @(posedge clk_ctl) begin
    if (store) begin
      wr_word_q <= out_symbol[8:1];
      if (LANES == 2) begin
        wr_data_q <= lane_d[LANES*32-1:0];
      end else if (out_symbol[0]) begin
        wr_data_q[63:32] <= lane_d[31:0];
      end else begin
        wr_data_q[31:0] <= lane_d[31:0];
      end
    end
  end

  assign sl_wr_en = {1'b0, wr_en_q};
  assign sl_wr_set = 1'b0;
  assign sl_wr_word0 = wr_word_q;
  assign sl_wr_word1 = 8'd0;
  assign sl_wr_data0 = wr_data_q;
  assign sl_wr_data1 = 64'd0;

  // Error words to u_err
  reg err_wen_q;
  reg [6:0] err_waddr_q;
  reg [63:0] err_wdata_q;

  always @(posedge clk_ctl) begin
    if (rst) begin
      err_wen_q <= 1'b0;
    end else begin
      err_wen_q <= store & ((LANES == 2) ? out_symbol[1] : (out_symbol[1:0] == 2'd3));
    end
  end

  always @(posedge clk_ctl) begin
    if (store) begin
      err_waddr_q <= out_symbol[8:2];
      if (LANES == 2) begin
        if (out_symbol[1]) begin
          err_wdata_q[63:32] <= lane_e[LANES*16-1:0];
        end else begin
          err_wdata_q[31:0] <= lane_e[LANES*16-1:0];
        end
      end else begin
        case (out_symbol[1:0])
          2'd0: err_wdata_q[15:0] <= lane_e[15:0];
          2'd1: err_wdata_q[31:16] <= lane_e[15:0];
          2'd2: err_wdata_q[47:32] <= lane_e[15:0];
          default: err_wdata_q[63:48] <= lane_e[15:0];
        endcase
      end
    end
  end

  assign err_wen = err_wen_q;
  assign err_waddr = err_waddr_q;
  assign err_wdata = err_wdata_q;

  // Symbols to stream_out
  reg sym_last_q;
  reg [LANES*32-1:0] sym_data_q;

  always @(posedge clk_ctl) begin
    if (rst) begin
      sym_valid_q <= 1'b0;
      sym_last_q <= 1'b0;
    end else begin
      sym_valid_q <= emit;
      sym_last_q <= emit & (out_symbol == LAST_SYMBOL);
    end
  end

  always @(posedge clk_ctl) begin
    if (emit) begin
      sym_data_q <= lane_u;
    end
  end

  assign sym_valid = sym_valid_q;
  assign sym_count = STEP[1:0];
  generate
    if (LANES == 2) begin : two_symbols
      assign sym_data = sym_data_q;
    end else begin : one_symbol
      assign sym_data = {32'd0, sym_data_q};
    end
  endgenerate
  assign sym_last = sym_last_q;

  // Done
  reg done_q;

  always @(posedge clk_ctl) begin
    if (rst) begin
      done_q <= 1'b0;
    end else begin
      done_q <= (wr_en_q & (wr_word_q == 8'd255)) | (sym_valid_q & sym_last_q);
    end
  end

  assign done = done_q;

endmodule
