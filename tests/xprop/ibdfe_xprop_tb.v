// Four-state reset check of ibdfe from an all-X start
`timescale 1ns/1ps

module ibdfe_xprop_tb;

  localparam [11:0] PASSES_ADDR = 12'h000;

  reg core_clk = 1'b0;
  reg apb_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg apb_rst_n = 1'b0;

  reg         samples_valid = 1'b0;
  reg  [95:0] samples_data = 96'd0;
  wire        samples_ready;
  reg         weights_valid = 1'b0;
  reg  [63:0] weights_data = 64'd0;
  wire        weights_ready;
  wire        symbols_valid;
  reg         symbols_ready = 1'b1;
  wire        symbols_last;
  wire [63:0] symbols_data;

  reg         apb_psel = 1'b0;
  reg         apb_penable = 1'b0;
  reg         apb_pwrite = 1'b0;
  reg  [11:0] apb_paddr = 12'd0;
  reg  [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;

  reg         scan_en = 1'b0;
  reg  [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  ibdfe dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .samples_valid (samples_valid),
    .samples_ready (samples_ready),
    .samples_data  (samples_data),
    .weights_valid (weights_valid),
    .weights_ready (weights_ready),
    .weights_data  (weights_data),
    .symbols_valid (symbols_valid),
    .symbols_ready (symbols_ready),
    .symbols_last  (symbols_last),
    .symbols_data  (symbols_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  real core_period = 0.941;
  real apb_period = 10.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.941;
    #(0.2);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(3.7);
    forever begin
      apb_clk = 1'b1;
      #(apb_period / 2.0);
      apb_clk = 1'b0;
      #(apb_period / 2.0);
    end
  end

  // Checks
  integer errors = 0;
  integer core_cycles = 0;
  reg     core_checking = 1'b0;
  reg     apb_checking = 1'b0;

  task report(input [8*64-1:0] message);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("XPROP ERROR %0.3f ns: %0s", $realtime, message);
    end
  endtask

  always @(posedge core_clk) begin
    core_cycles = core_cycles + 1;
    if (core_checking) begin
      if ($isunknown(samples_ready))  report("samples_ready unknown");
      if ($isunknown(weights_ready))  report("weights_ready unknown");
      if ($isunknown(symbols_valid))  report("symbols_valid unknown");
      if ($isunknown(symbols_last))   report("symbols_last unknown");
      if ($isunknown(scan_out))       report("scan_out unknown");
    end
  end

  always @(posedge apb_clk) begin
    if (apb_checking) begin
      if ($isunknown(apb_pready))     report("apb_pready unknown");
      if ($isunknown(apb_pslverr))    report("apb_pslverr unknown");
    end
  end

  // Minimum-length resets, released together
  integer core_edges = 0;
  integer apb_edges = 0;
  integer waits;

  // The minimum lengths cover the synchronizers, the forced gate enables and
  // the deepest reset pipeline, so each side is judged from the edge that
  // completes its minimum count, still inside the reset.
  always @(posedge core_clk)
    if (!core_rst_n) begin
      core_edges = core_edges + 1;
      if (core_edges == 16) core_checking <= 1'b1;
    end

  always @(posedge apb_clk)
    if (!apb_rst_n) begin
      apb_edges = apb_edges + 1;
      if (apb_edges == 4) apb_checking <= 1'b1;
    end

  // The core reset covers 16 core cycles and 4 apb cycles, whichever is
  // longer, so it is counted in core cycles (43 at 941 ps).
  integer core_reset_cycles;

  initial begin
    #(0.1);
    core_reset_cycles = $rtoi(4.0 * apb_period / core_period + 0.999);
    if (core_reset_cycles < 16)
      core_reset_cycles = 16;
    wait (core_edges >= core_reset_cycles && apb_edges >= 4);
    #(0.3);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    $display("resets released at %0.3f ns after %0d core and %0d apb edges", $realtime, core_edges, apb_edges);

    repeat (400) @(posedge core_clk);

    // One read of PASSES
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_paddr <= PASSES_ADDR;
    apb_pwrite <= 1'b0;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waits = 0;
    @(posedge apb_clk);
    while (apb_pready !== 1'b1 && waits < 50) begin
      waits = waits + 1;
      @(posedge apb_clk);
    end
    if (apb_pready !== 1'b1)
      report("apb_pready never rose for a read of PASSES");
    else if (apb_pslverr !== 1'b0 || apb_prdata !== 32'd3)
      report("read of PASSES did not return 3 without apb_pslverr");
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    repeat (20) @(posedge core_clk);

    $display("xprop: %0d core cycles, %0d error(s)", core_cycles, errors);
    if (errors == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(20000.0);
    $display("XPROP ERROR watchdog: run did not finish");
    $display("XPROP FAIL");
    $finish;
  end

endmodule
