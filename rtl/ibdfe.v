// IBDFE engine top level

module ibdfe #(
  parameter LANES = 1
) (
  input         core_clk,
  input         core_rst_n,
  input         apb_clk,
  input         apb_rst_n,

  input         samples_valid,
  output        samples_ready,
  input  [95:0] samples_data,
  input         weights_valid,
  output        weights_ready,
  input  [63:0] weights_data,
  output        symbols_valid,
  input         symbols_ready,
  output        symbols_last,
  output [63:0] symbols_data,

  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,

  input         scan_en,
  input  [15:0] scan_in,
  output [15:0] scan_out
);

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  // Resets
  wire rst;
  wire apb_rst;

  reset_sync u_core_rst (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rst(rst)
  );

  reset_sync u_apb_rst (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .rst(apb_rst)
  );

  // Clock gates
  wire             enable_fft;
  wire             enable_wsrd;
  wire             enable_wswr;
  wire [LANES-1:0] enable_wlane;
  wire             enable_wfb;
  wire [LANES-1:0] enable_slane;
  wire             enable_pred;
  wire             enable_sin;
  wire             enable_win;
  wire             enable_sout;
  wire             enable_reg;
  wire             enable_mem;

  wire             clk_fft;
  wire             clk_wsrd;
  wire             clk_wswr;
  wire [LANES-1:0] clk_wlane;
  wire             clk_wfb;
  wire [LANES-1:0] clk_slane;
  wire             clk_pred;
  wire             clk_sin;
  wire             clk_win;
  wire             clk_sout;
  wire             clk_reg;
  wire             clk_mem;

  clock_gate u_cg_fft (
    .clk(core_clk),
    .enable(enable_fft),
    .scan_en(scan_en),
    .gated_clk(clk_fft)
  );

  clock_gate u_cg_wsrd (
    .clk(core_clk),
    .enable(enable_wsrd),
    .scan_en(scan_en),
    .gated_clk(clk_wsrd)
  );

  clock_gate u_cg_wswr (
    .clk(core_clk),
    .enable(enable_wswr),
    .scan_en(scan_en),
    .gated_clk(clk_wswr)
  );

  clock_gate u_cg_wlane [LANES-1:0] (
    .clk(core_clk),
    .enable(enable_wlane),
    .scan_en(scan_en),
    .gated_clk(clk_wlane)
  );

  clock_gate u_cg_wfb (
    .clk(core_clk),
    .enable(enable_wfb),
    .scan_en(scan_en),
    .gated_clk(clk_wfb)
  );

  clock_gate u_cg_slane [LANES-1:0] (
    .clk(core_clk),
    .enable(enable_slane),
    .scan_en(scan_en),
    .gated_clk(clk_slane)
  );

  clock_gate u_cg_pred (
    .clk(core_clk),
    .enable(enable_pred),
    .scan_en(scan_en),
    .gated_clk(clk_pred)
  );

  clock_gate u_cg_sin (
    .clk(core_clk),
    .enable(enable_sin),
    .scan_en(scan_en),
    .gated_clk(clk_sin)
  );

  clock_gate u_cg_win (
    .clk(core_clk),
    .enable(enable_win),
    .scan_en(scan_en),
    .gated_clk(clk_win)
  );

  clock_gate u_cg_sout (
    .clk(core_clk),
    .enable(enable_sout),
    .scan_en(scan_en),
    .gated_clk(clk_sout)
  );

  clock_gate u_cg_reg (
    .clk(core_clk),
    .enable(enable_reg),
    .scan_en(scan_en),
    .gated_clk(clk_reg)
  );

  clock_gate u_cg_mem (
    .clk(core_clk),
    .enable(enable_mem),
    .scan_en(scan_en),
    .gated_clk(clk_mem)
  );

  // Sequencer and registers
  wire [1:0]  cfg_passes;
  wire [1:0]  cfg_modulation;
  wire [14:0] cfg_fb_scale2;
  wire [14:0] cfg_fb_scale3;
  wire [31:0] cfg_taps;
  wire [5:0]  status;
  wire        register_gate_request;

  wire        fft_start;
  wire        fft_inverse;
  wire        fft_done;
  wire        weight_start;
  wire        weight_done;
  wire        slice_start;
  wire        slice_done;
  wire        first_pass;
  wire        last_pass;
  wire [15:0] fb_scale;
  wire [1:0]  modulation;
  wire [15:0] tap1;
  wire [15:0] tap2;

  wire        block_loaded;
  wire        block_loading;
  wire        weights_loaded;
  wire        weights_loading;
  wire        sample_gate_request;
  wire        weight_gate_request;
  wire        load_active;
  wire        set_a_free;
  wire        engine_idle;
  wire        block_taken;

  wire        symbols_busy;
  wire        last_queued;
  wire        block_done;

  sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(core_clk),
    .clk_fft(clk_fft),
    .rst(rst),
    .cfg_passes(cfg_passes),
    .cfg_modulation(cfg_modulation),
    .cfg_fb_scale2(cfg_fb_scale2),
    .cfg_fb_scale3(cfg_fb_scale3),
    .cfg_taps(cfg_taps),
    .fft_start(fft_start),
    .fft_inverse(fft_inverse),
    .fft_done(fft_done),
    .weight_start(weight_start),
    .weight_done(weight_done),
    .slice_start(slice_start),
    .slice_done(slice_done),
    .first_pass(first_pass),
    .last_pass(last_pass),
    .fb_scale(fb_scale),
    .modulation(modulation),
    .tap1(tap1),
    .tap2(tap2),
    .block_loaded(block_loaded),
    .block_loading(block_loading),
    .weights_loaded(weights_loaded),
    .weights_loading(weights_loading),
    .sample_gate_request(sample_gate_request),
    .weight_gate_request(weight_gate_request),
    .load_active(load_active),
    .set_a_free(set_a_free),
    .engine_idle(engine_idle),
    .block_taken(block_taken),
    .symbols_busy(symbols_busy),
    .last_queued(last_queued),
    .register_gate_request(register_gate_request),
    .status(status),
    .enable_fft(enable_fft),
    .enable_wsrd(enable_wsrd),
    .enable_wswr(enable_wswr),
    .enable_wlane(enable_wlane),
    .enable_wfb(enable_wfb),
    .enable_slane(enable_slane),
    .enable_pred(enable_pred),
    .enable_sin(enable_sin),
    .enable_win(enable_win),
    .enable_sout(enable_sout),
    .enable_reg(enable_reg),
    .enable_mem(enable_mem)
  );

  apb_regs u_apb_regs (
    .apb_clk(apb_clk),
    .apb_rst(apb_rst),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(core_clk),
    .clk_reg(clk_reg),
    .rst(rst),
    .gate_request(register_gate_request),
    .status(status),
    .block_done(block_done),
    .passes(cfg_passes),
    .modulation(cfg_modulation),
    .fb_scale2(cfg_fb_scale2),
    .fb_scale3(cfg_fb_scale3),
    .taps(cfg_taps)
  );

  // Stream ports
  wire [1:0]   ld_wr_en;
  wire         ld_wr_set;
  wire [7:0]   ld_wr_word0;
  wire [7:0]   ld_wr_word1;
  wire [63:0]  ld_wr_data0;
  wire [63:0]  ld_wr_data1;
  wire         load_wt_we;
  wire [7:0]   load_wt_waddr;
  wire [127:0] load_wt_wdata;

  stream_in u_stream_in (
    .clk(core_clk),
    .clk_s(clk_sin),
    .clk_w(clk_win),
    .rst(rst),
    .samples_valid(samples_valid),
    .samples_ready(samples_ready),
    .samples_data(samples_data),
    .weights_valid(weights_valid),
    .weights_ready(weights_ready),
    .weights_data(weights_data),
    .set_a_free(set_a_free),
    .engine_idle(engine_idle),
    .block_taken(block_taken),
    .block_loaded(block_loaded),
    .block_loading(block_loading),
    .weights_loaded(weights_loaded),
    .weights_loading(weights_loading),
    .sample_gate_request(sample_gate_request),
    .weight_gate_request(weight_gate_request),
    .load_active(load_active),
    .ld_wr_en(ld_wr_en),
    .ld_wr_set(ld_wr_set),
    .ld_wr_word0(ld_wr_word0),
    .ld_wr_word1(ld_wr_word1),
    .ld_wr_data0(ld_wr_data0),
    .ld_wr_data1(ld_wr_data1),
    .wt_we(load_wt_we),
    .wt_waddr(load_wt_waddr),
    .wt_wdata(load_wt_wdata)
  );

  wire        sym_valid;
  wire [1:0]  sym_count;
  wire [63:0] sym_data;
  wire        sym_last;
  wire [6:0]  fifo_free;

  stream_out u_stream_out (
    .clk(clk_sout),
    .rst(rst),
    .sym_valid(sym_valid),
    .sym_count(sym_count),
    .sym_data(sym_data),
    .sym_last(sym_last),
    .fifo_free(fifo_free),
    .symbols_valid(symbols_valid),
    .symbols_ready(symbols_ready),
    .symbols_last(symbols_last),
    .symbols_data(symbols_data),
    .block_done(block_done),
    .busy(symbols_busy),
    .last_queued(last_queued)
  );

  // Workspace ports
  wire [1:0]   ft_rd_en;
  wire         ft_rd_set;
  wire [7:0]   ft_rd_word0;
  wire [7:0]   ft_rd_word1;
  wire [1:0]   ft_wr_en;
  wire         ft_wr_set;
  wire [7:0]   ft_wr_word0;
  wire [7:0]   ft_wr_word1;
  wire [63:0]  ft_wr_data0;
  wire [63:0]  ft_wr_data1;

  wire [1:0]   wg_rd_en;
  wire         wg_rd_set;
  wire [7:0]   wg_rd_word0;
  wire [7:0]   wg_rd_word1;
  wire [1:0]   wg_wr_en;
  wire         wg_wr_set;
  wire [7:0]   wg_wr_word0;
  wire [7:0]   wg_wr_word1;
  wire [63:0]  wg_wr_data0;
  wire [63:0]  wg_wr_data1;

  wire [1:0]   sl_rd_en;
  wire         sl_rd_set;
  wire [7:0]   sl_rd_word0;
  wire [7:0]   sl_rd_word1;
  wire [1:0]   sl_wr_en;
  wire         sl_wr_set;
  wire [7:0]   sl_wr_word0;
  wire [7:0]   sl_wr_word1;
  wire [63:0]  sl_wr_data0;
  wire [63:0]  sl_wr_data1;

  wire [63:0]  rd_data0;
  wire [63:0]  rd_data1;
  wire [3:0]   ram_ce;
  wire [3:0]   ram_we;
  wire [27:0]  ram_addr;
  wire [255:0] ram_wdata;
  wire [255:0] ram_rdata;

  ws_ports u_ws (
    .clk_rd(clk_wsrd),
    .clk_wr(clk_wswr),
    .rst(rst),
    .ld_wr_en(ld_wr_en),
    .ld_wr_set(ld_wr_set),
    .ld_wr_word0(ld_wr_word0),
    .ld_wr_word1(ld_wr_word1),
    .ld_wr_data0(ld_wr_data0),
    .ld_wr_data1(ld_wr_data1),
    .ft_rd_en(ft_rd_en),
    .ft_rd_set(ft_rd_set),
    .ft_rd_word0(ft_rd_word0),
    .ft_rd_word1(ft_rd_word1),
    .ft_wr_en(ft_wr_en),
    .ft_wr_set(ft_wr_set),
    .ft_wr_word0(ft_wr_word0),
    .ft_wr_word1(ft_wr_word1),
    .ft_wr_data0(ft_wr_data0),
    .ft_wr_data1(ft_wr_data1),
    .wg_rd_en(wg_rd_en),
    .wg_rd_set(wg_rd_set),
    .wg_rd_word0(wg_rd_word0),
    .wg_rd_word1(wg_rd_word1),
    .wg_wr_en(wg_wr_en),
    .wg_wr_set(wg_wr_set),
    .wg_wr_word0(wg_wr_word0),
    .wg_wr_word1(wg_wr_word1),
    .wg_wr_data0(wg_wr_data0),
    .wg_wr_data1(wg_wr_data1),
    .sl_rd_en(sl_rd_en),
    .sl_rd_set(sl_rd_set),
    .sl_rd_word0(sl_rd_word0),
    .sl_rd_word1(sl_rd_word1),
    .sl_wr_en(sl_wr_en),
    .sl_wr_set(sl_wr_set),
    .sl_wr_word0(sl_wr_word0),
    .sl_wr_word1(sl_wr_word1),
    .sl_wr_data0(sl_wr_data0),
    .sl_wr_data1(sl_wr_data1),
    .rd_data0(rd_data0),
    .rd_data1(rd_data1),
    .ram_ce(ram_ce),
    .ram_we(ram_we),
    .ram_addr(ram_addr),
    .ram_wdata(ram_wdata),
    .ram_rdata(ram_rdata)
  );

  // Workspace macros: set A is u_ws0 and u_ws1, set B u_ws2 and u_ws3
  ram_128x64 u_ws0 (
    .clk(clk_wsrd),
    .ce(ram_ce[0]),
    .we(ram_we[0]),
    .addr(ram_addr[6:0]),
    .wdata(ram_wdata[63:0]),
    .rdata(ram_rdata[63:0])
  );

  ram_128x64 u_ws1 (
    .clk(clk_wsrd),
    .ce(ram_ce[1]),
    .we(ram_we[1]),
    .addr(ram_addr[13:7]),
    .wdata(ram_wdata[127:64]),
    .rdata(ram_rdata[127:64])
  );

  ram_128x64 u_ws2 (
    .clk(clk_wsrd),
    .ce(ram_ce[2]),
    .we(ram_we[2]),
    .addr(ram_addr[20:14]),
    .wdata(ram_wdata[191:128]),
    .rdata(ram_rdata[191:128])
  );

  ram_128x64 u_ws3 (
    .clk(clk_wsrd),
    .ce(ram_ce[3]),
    .we(ram_we[3]),
    .addr(ram_addr[27:21]),
    .wdata(ram_wdata[255:192]),
    .rdata(ram_rdata[255:192])
  );

  // Transform
  fft_engine u_fft (
    .clk(clk_fft),
    .rst(rst),
    .start(fft_start),
    .inverse(fft_inverse),
    .done(fft_done),
    .ft_rd_en(ft_rd_en),
    .ft_rd_set(ft_rd_set),
    .ft_rd_word0(ft_rd_word0),
    .ft_rd_word1(ft_rd_word1),
    .ft_wr_en(ft_wr_en),
    .ft_wr_set(ft_wr_set),
    .ft_wr_word0(ft_wr_word0),
    .ft_wr_word1(ft_wr_word1),
    .ft_wr_data0(ft_wr_data0),
    .ft_wr_data1(ft_wr_data1),
    .rd_data0(rd_data0),
    .rd_data1(rd_data1)
  );

  // Weighting
  wire         rx_ce;
  wire         rx_we;
  wire [7:0]   rx_addr;
  wire [63:0]  rx_wdata;
  wire [63:0]  rx_rdata;
  wire         weight_wt_ce;
  wire [7:0]   weight_wt_addr;
  wire [127:0] wt_rdata;

  weighting #(
    .LANES(LANES)
  ) u_weighting (
    .clk_ctl(clk_mem),
    .clk_lane(clk_wlane),
    .clk_fb(clk_wfb),
    .rst(rst),
    .start(weight_start),
    .first_pass(first_pass),
    .fb_scale(fb_scale),
    .done(weight_done),
    .wg_rd_en(wg_rd_en),
    .wg_rd_set(wg_rd_set),
    .wg_rd_word0(wg_rd_word0),
    .wg_rd_word1(wg_rd_word1),
    .wg_wr_en(wg_wr_en),
    .wg_wr_set(wg_wr_set),
    .wg_wr_word0(wg_wr_word0),
    .wg_wr_word1(wg_wr_word1),
    .wg_wr_data0(wg_wr_data0),
    .wg_wr_data1(wg_wr_data1),
    .rd_data0(rd_data0),
    .rd_data1(rd_data1),
    .rx_ce(rx_ce),
    .rx_we(rx_we),
    .rx_addr(rx_addr),
    .rx_wdata(rx_wdata),
    .rx_rdata(rx_rdata),
    .wt_ce(weight_wt_ce),
    .wt_addr(weight_wt_addr),
    .wt_rdata(wt_rdata)
  );

  ram_256x64 u_rx (
    .clk(clk_mem),
    .ce(rx_ce),
    .we(rx_we),
    .addr(rx_addr),
    .wdata(rx_wdata),
    .rdata(rx_rdata)
  );

  // u_wt port mux
  // The weights port writes only while the engine is idle and the weighting
  // reads only in its own phase, so the two never meet in a cycle.
  wire       wt_ce = load_wt_we | weight_wt_ce;
  wire [7:0] wt_addr = load_wt_we ? load_wt_waddr : weight_wt_addr;

  ram_256x128 u_wt (
    .clk(clk_mem),
    .ce(wt_ce),
    .we(load_wt_we),
    .addr(wt_addr),
    .wdata(load_wt_wdata),
    .rdata(wt_rdata)
  );

  // Slicer
  wire        err_ren;
  wire [6:0]  err_raddr;
  wire [63:0] err_rdata;
  wire        err_wen;
  wire [6:0]  err_waddr;
  wire [63:0] err_wdata;

  slicer #(
    .LANES(LANES)
  ) u_slicer (
    .clk_ctl(clk_mem),
    .clk_lane(clk_slane),
    .clk_pred(clk_pred),
    .rst(rst),
    .start(slice_start),
    .first_pass(first_pass),
    .last_pass(last_pass),
    .modulation(modulation),
    .tap1(tap1),
    .tap2(tap2),
    .done(slice_done),
    .sl_rd_en(sl_rd_en),
    .sl_rd_set(sl_rd_set),
    .sl_rd_word0(sl_rd_word0),
    .sl_rd_word1(sl_rd_word1),
    .sl_wr_en(sl_wr_en),
    .sl_wr_set(sl_wr_set),
    .sl_wr_word0(sl_wr_word0),
    .sl_wr_word1(sl_wr_word1),
    .sl_wr_data0(sl_wr_data0),
    .sl_wr_data1(sl_wr_data1),
    .rd_data0(rd_data0),
    .rd_data1(rd_data1),
    .err_ren(err_ren),
    .err_raddr(err_raddr),
    .err_rdata(err_rdata),
    .err_wen(err_wen),
    .err_waddr(err_waddr),
    .err_wdata(err_wdata),
    .sym_valid(sym_valid),
    .sym_count(sym_count),
    .sym_data(sym_data),
    .sym_last(sym_last),
    .fifo_free(fifo_free)
  );

  regfile_128x64 u_err (
    .rclk(clk_mem),
    .ren(err_ren),
    .raddr(err_raddr),
    .rdata(err_rdata),
    .wclk(clk_mem),
    .wen(err_wen),
    .waddr(err_waddr),
    .wdata(err_wdata)
  );

endmodule
