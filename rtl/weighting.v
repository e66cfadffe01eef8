// The weighting unit takes the bins in natural order, LANES a cycle, and
// writes Z = F*Y - Bs*D to set A as natural pairs. The point of bin k at p(k)
// in set B is Y in pass 1 and D in passes 2 and 3, which take Y from u_rx,
// filled by pass 1. Workspace, u_rx and u_wt data all reach the lanes two
// cycles after the request.
module weighting #(
  parameter LANES = 1
) (
  input clk_ctl,
  input [LANES-1:0] clk_lane,
  input clk_fb,
  input rst,
  input start,
  input first_pass,
  input [15:0] fb_scale,
  output done,
  output [1:0] wg_rd_en,
  output wg_rd_set,
  output [7:0] wg_rd_word0,
  output [7:0] wg_rd_word1,
  output [1:0] wg_wr_en,
  output wg_wr_set,
  output [7:0] wg_wr_word0,
  output [7:0] wg_wr_word1,
  output [63:0] wg_wr_data0,
  output [63:0] wg_wr_data1,
  input [63:0] rd_data0,
  input [63:0] rd_data1,
  output rx_ce,
  output rx_we,
  output [7:0] rx_addr,
  output [63:0] rx_wdata,
  input [63:0] rx_rdata,
  output wt_ce,
  output [7:0] wt_addr,
  input [127:0] wt_rdata
);

  localparam [8:0] STEP = LANES[8:0];
  localparam [8:0] LAST_BIN = 9'd511 - STEP + 9'd1;

  // Request sequencing
  reg first;
  reg reading;
  reg [8:0] bin;
  wire [8:0] bin_next = start ? 9'd0 : bin + STEP;
  wire reading_next = start | (reading & (bin != LAST_BIN));
  wire pair_start = (LANES == 2) | ~bin_next[0];

  always @(posedge clk_ctl) begin
    if (rst) begin
      reading <= 1'b0;
    end else begin
      reading <= reading_next;
    end
  end

  always @(posedge clk_ctl) begin
    if (start) begin
      first <= first_pass;
    end
    if (reading_next) begin
      bin <= bin_next;
    end
  end

  // Bin k lies at p(k) = {k[1:0], k[3:2], k[5:4], k[7:6], k[8]}. Bins k and
  // k + 1 (k even) differ in p[7], which is bit 6 of the word.
  wire [7:0] word0 = {bin[1:0], bin[3:2], bin[5:4], bin[7:6]};

  assign wg_rd_en = {(LANES == 2) & reading, reading};
  assign wg_rd_set = 1'b1;
  assign wg_rd_word0 = word0;
  assign wg_rd_word1 = word0 | 8'h40;

  // Macro enables
  reg wt_ce_q;
  reg rx_ce_q;
  reg rx_we_q;

  always @(posedge clk_ctl) begin
    if (rst) begin
      wt_ce_q <= 1'b0;
    end else begin
      wt_ce_q <= reading_next & pair_start;
    end
  end

  assign wt_ce = wt_ce_q;
  assign wt_addr = bin[8:1];

  // Read return, two cycles after the request
  reg [1:0] returning;
  reg [8:0] return_bin1;
  reg [8:0] return_bin2;
  reg wt_returning;
  reg rx_returning;

  always @(posedge clk_ctl) begin
    if (rst) begin
      returning <= 2'b00;
      wt_returning <= 1'b0;
      rx_returning <= 1'b0;
    end else begin
      returning <= {returning[0], reading};
      wt_returning <= wt_ce_q;
      rx_returning <= rx_ce_q & ~rx_we_q;
    end
  end

  always @(posedge clk_ctl) begin
    if (reading) begin
      return_bin1 <= bin;
    end
    if (returning[0]) begin
      return_bin2 <= return_bin1;
    end
  end

  // Macro read data goes straight into these registers
  reg [127:0] wt_word;
  reg [63:0] rx_word;

  always @(posedge clk_ctl) begin
    if (wt_returning) begin
      wt_word <= wt_rdata;
    end
    if (rx_returning) begin
      rx_word <= rx_rdata;
    end
  end

  // Points for the lanes
  wire half = return_bin2[8];
  wire [31:0] point0 = half ? rd_data0[63:32] : rd_data0[31:0];
  wire [31:0] point1 = half ? rd_data1[63:32] : rd_data1[31:0];
  wire [63:0] weight0 = (LANES == 1 && return_bin2[0]) ? wt_word[127:64] : wt_word[63:0];
  wire [31:0] received0 = (LANES == 1 && return_bin2[0]) ? rx_word[63:32] : rx_word[31:0];

  wire [LANES*32-1:0] lane_point;
  wire [LANES*64-1:0] lane_weight;
  wire [LANES*32-1:0] lane_received;

  assign lane_point[31:0] = point0;
  assign lane_weight[63:0] = weight0;
  assign lane_received[31:0] = received0;

  generate
    if (LANES == 2) begin : second_lane_data
      assign lane_point[63:32] = point1;
      assign lane_weight[127:64] = wt_word[127:64];
      assign lane_received[63:32] = rx_word[63:32];
    end
  endgenerate

  // u_rx: Y pairs written in pass 1, read in passes 2 and 3
  reg [7:0] rx_addr_q;
  reg [63:0] rx_wdata_q;
  wire rx_write = first & returning[1] & ((LANES == 2) | return_bin2[0]);
  wire rx_read = ~first & reading_next & pair_start & ~start;

  always @(posedge clk_ctl) begin
    if (rst) begin
      rx_ce_q <= 1'b0;
      rx_we_q <= 1'b0;
    end else begin
      rx_ce_q <= rx_write | rx_read | (start & ~first_pass);
      rx_we_q <= rx_write;
    end
  end

  always @(posedge clk_ctl) begin
    if (rx_write) begin
      rx_addr_q <= return_bin2[8:1];
    end else if (start | rx_read) begin
      rx_addr_q <= bin_next[8:1];
    end
    if (first & returning[1]) begin
      if (LANES == 2) begin
        rx_wdata_q <= {point1, point0};
      end else if (return_bin2[0]) begin
        rx_wdata_q[63:32] <= point0;
      end else begin
        rx_wdata_q[31:0] <= point0;
      end
    end
  end

  assign rx_ce = rx_ce_q;
  assign rx_we = rx_we_q;
  assign rx_addr = rx_addr_q;
  assign rx_wdata = rx_wdata_q;

  // Lanes
  wire [LANES-1:0] lane_valid;
  wire [LANES*32-1:0] lane_z;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
      weight_lane u_lane (
        .clk(clk_lane[lane]),
        .clk_fb(clk_fb),
        .rst(rst),
        .in_valid(returning[1]),
        .in_first(first),
        .in_scale(fb_scale),
        .in_f(lane_weight[lane*64 +: 32]),
        .in_b(lane_weight[lane*64+32 +: 32]),
        .in_y(first ? lane_point[lane*32 +: 32] : lane_received[lane*32 +: 32]),
        .in_d(lane_point[lane*32 +: 32]),
        .out_valid(lane_valid[lane]),
        .out_z(lane_z[lane*32 +: 32])
      );
    end
  endgenerate

  // Z pairs to set A
  reg [8:0] out_bin;
  reg wr_en_q;
  reg [7:0] wr_word_q;
  reg [63:0] wr_data_q;
  reg done_q;

  always @(posedge clk_ctl) begin
    if (rst) begin
      wr_en_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      wr_en_q <= lane_valid[0] & ((LANES == 2) | out_bin[0]);
      done_q <= wr_en_q & (wr_word_q == 8'd255);
    end
  end

  always @(posedge clk_ctl) begin
    if (start) begin
      out_bin <= 9'd0;
    end else if (lane_valid[0]) begin
      out_bin <= out_bin + STEP;
    end
    if (lane_valid[0]) begin
      wr_word_q <= out_bin[8:1];
      if (LANES == 2) begin
        wr_data_q <= lane_z[LANES*32-1:0];
      end else if (out_bin[0]) begin
        wr_data_q[63:32] <= lane_z[31:0];
      end else begin
        wr_data_q[31:0] <= lane_z[31:0];
      end
    end
  end

  assign wg_wr_en = {1'b0, wr_en_q};
  assign wg_wr_set = 1'b0;
  assign wg_wr_word0 = wr_word_q;
  assign wg_wr_word1 = 8'd0;
  assign wg_wr_data0 = wr_data_q;
  assign wg_wr_data1 = 64'd0;
  assign done = done_q;

endmodule
