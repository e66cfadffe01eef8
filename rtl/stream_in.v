// Sample and weight ports. A grant decides which port may take beats: it sits
// with the weights port until samples are offered alone to an idle set A with
// a complete weight set, and then stays with the samples until the block's
// last beat. Sample beats are registered and written to set A as two words,
// and weight beats are paired into one u_wt word per two bins.

module stream_in (
  input          clk,
  input          clk_s,
  input          clk_w,
  input          rst,

  input          samples_valid,
  output         samples_ready,
  input  [95:0]  samples_data,
  input          weights_valid,
  output         weights_ready,
  input  [63:0]  weights_data,

  input          set_a_free,
  input          engine_idle,
  input          block_taken,
  output reg     block_loaded,
  output         block_loading,
  output reg     weights_loaded,
  output         weights_loading,

  output         sample_gate_request,
  output         weight_gate_request,
  output         load_active,

  output [1:0]   ld_wr_en,
  output         ld_wr_set,
  output [7:0]   ld_wr_word0,
  output [7:0]   ld_wr_word1,
  output [63:0]  ld_wr_data0,
  output [63:0]  ld_wr_data1,

  output         wt_we,
  output [7:0]   wt_waddr,
  output [127:0] wt_wdata
);

  localparam GRANT_WEIGHTS = 1'b0;
  localparam GRANT_SAMPLES = 1'b1;

  reg grant;
  reg samples_ready_q;
  reg weights_ready_q;

  // Sample path registers
  reg [6:0]  beat_count;
  reg        load_valid;
  reg [6:0]  load_beat;
  reg [95:0] load_data;

  // Weight path registers
  reg [8:0]  bin_count;
  reg        weight_write;
  reg [7:0]  weight_word;
  reg [63:0] weight_even;
  reg [63:0] weight_odd;

  // Transfers
  wire sample_take = samples_valid & samples_ready;
  wire weight_take = weights_valid & weights_ready;
  wire last_beat_take = sample_take & (beat_count == 7'd127);
  wire last_beat_write = load_valid & (load_beat == 7'd127);
  wire last_bin_take = weight_take & (bin_count == 9'd511);

  // A load is under way from its first bin to its 512th, and complete from
  // the cycle after. Its last pair of bins is written to u_wt in that cycle,
  // which the memory clock still covers, and a block granted then reads the
  // weights only after its received FFT.
  assign block_loading = (beat_count != 7'd0) | load_valid;
  assign weights_loading = bin_count != 9'd0;

  // Grant and readies
  wire grant_to_samples = samples_valid & ~weights_valid & weights_loaded & ~weights_loading
                          & set_a_free & ~block_loaded & ~block_loading;
  reg grant_next;

  always @(*) begin
    if (grant == GRANT_SAMPLES) begin
      grant_next = ~last_beat_take;
    end else begin
      grant_next = grant_to_samples;
    end
  end

  // A block counts as loading from its first beat until block_loaded rises,
  // so the weights port stays closed through the last sample write.
  wire loading_next = (beat_count != 7'd0) | sample_take;
  wire loaded_next = (block_loaded & ~block_taken) | last_beat_write;
  wire samples_ready_next = (grant_next == GRANT_SAMPLES);
  wire weights_ready_next = (grant_next == GRANT_WEIGHTS) & engine_idle & ~loaded_next & ~loading_next;

  always @(posedge clk) begin
    if (rst) begin
      grant <= GRANT_WEIGHTS;
      samples_ready_q <= 1'b0;
      weights_ready_q <= 1'b0;
      block_loaded <= 1'b0;
      weights_loaded <= 1'b0;
    end else begin
      grant <= grant_next;
      samples_ready_q <= samples_ready_next;
      weights_ready_q <= weights_ready_next;
      block_loaded <= loaded_next;
      if (last_bin_take) begin
        weights_loaded <= 1'b1;
      end else if (weight_take & (bin_count == 9'd0)) begin
        weights_loaded <= 1'b0;
      end
    end
  end

  // The readies drop as soon as the reset asserts, before the next edge
  assign samples_ready = samples_ready_q & ~rst;
  assign weights_ready = weights_ready_q & ~rst;

  // The port clocks must run while a port may take a beat and in the cycle
  // after, when the registered beat is passed on.
  assign sample_gate_request = samples_ready_next | samples_ready_q;
  assign weight_gate_request = weights_ready_next | weights_ready_q;
  assign load_active = samples_ready_q | load_valid;

  // Sample beats
  always @(posedge clk_s) begin
    if (rst) begin
      beat_count <= 7'd0;
      load_valid <= 1'b0;
    end else begin
      load_valid <= sample_take;
      if (sample_take) begin
        beat_count <= beat_count + 7'd1;
      end
    end
  end

  always @(posedge clk_s) begin
    if (sample_take) begin
      load_beat <= beat_count;
      load_data <= samples_data;
    end
  end

  // Sample words to set A
  // Beat i fills words 2i and 2i+1, and each 12-bit sample becomes a 16-bit
  // point by a shift of four.
  wire [15:0] point_i [0:3];
  wire [15:0] point_q [0:3];

  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : g_point
      assign point_i[j] = {load_data[24 * j + 11 : 24 * j], 4'd0};
      assign point_q[j] = {load_data[24 * j + 23 : 24 * j + 12], 4'd0};
    end
  endgenerate

  assign ld_wr_en = {load_valid, load_valid};
  assign ld_wr_set = 1'b0;
  assign ld_wr_word0 = {load_beat, 1'b0};
  assign ld_wr_word1 = {load_beat, 1'b1};
  assign ld_wr_data0 = {point_q[1], point_i[1], point_q[0], point_i[0]};
  assign ld_wr_data1 = {point_q[3], point_i[3], point_q[2], point_i[2]};

  // Weight beats
  // An even bin is held until its odd neighbour arrives, and the pair is
  // written to u_wt in the next cycle.
  always @(posedge clk_w) begin
    if (rst) begin
      bin_count <= 9'd0;
      weight_write <= 1'b0;
    end else begin
      weight_write <= weight_take & bin_count[0];
      if (weight_take) begin
        bin_count <= bin_count + 9'd1;
      end
    end
  end

  always @(posedge clk_w) begin
    if (weight_take & ~bin_count[0]) begin
      weight_even <= weights_data;
    end
    if (weight_take & bin_count[0]) begin
      weight_odd <= weights_data;
      weight_word <= bin_count[8:1];
    end
  end

  assign wt_we = weight_write;
  assign wt_waddr = weight_word;
  assign wt_wdata = {weight_odd, weight_even};

endmodule
