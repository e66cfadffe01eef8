// Smoke test of the control, port and register logic of ibdfe

`timescale 1ns / 1ps

module ibdfe_smoke_tb;

  localparam real CORE_HALF = 0.4705;
  localparam real APB_HALF = 5.0;

  localparam [11:0] PASSES = 12'h000;
  localparam [11:0] MODULATION = 12'h004;
  localparam [11:0] FB_SCALE2 = 12'h008;
  localparam [11:0] FB_SCALE3 = 12'h00C;
  localparam [11:0] TAPS = 12'h010;
  localparam [11:0] CONTROL = 12'h014;
  localparam [11:0] STATUS = 12'h018;
  localparam [11:0] BLOCK_COUNT = 12'h01C;

  reg core_clk = 1'b0;
  reg apb_clk = 1'b0;
  reg core_rst_n = 1'b1;
  reg apb_rst_n = 1'b1;

  reg         samples_valid = 1'b0;
  reg  [95:0] samples_data = 96'd0;
  wire        samples_ready;
  reg         weights_valid = 1'b0;
  reg  [63:0] weights_data = 64'd0;
  wire        weights_ready;
  wire        symbols_valid;
  reg         symbols_ready = 1'b0;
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

  reg  [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  integer errors = 0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(APB_HALF) apb_clk = ~apb_clk;

  ibdfe dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .samples_valid(samples_valid),
    .samples_ready(samples_ready),
    .samples_data(samples_data),
    .weights_valid(weights_valid),
    .weights_ready(weights_ready),
    .weights_data(weights_data),
    .symbols_valid(symbols_valid),
    .symbols_ready(symbols_ready),
    .symbols_last(symbols_last),
    .symbols_data(symbols_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  task automatic fail(input string message);
    begin
      $display("SMOKE ERROR at %0t: %s", $time, message);
      errors = errors + 1;
    end
  endtask

  // APB accesses
  // The bench drives and samples on falling edges, away from the DUT's edges.
  task automatic apb_access(input bit write, input [11:0] address, input [31:0] wdata,
                            output [31:0] rdata, output bit error);
    integer wait_cycles;
    begin
      @(negedge apb_clk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = wdata;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      wait_cycles = 0;
      @(negedge apb_clk);
      while (!apb_pready && wait_cycles < 200) begin
        wait_cycles = wait_cycles + 1;
        @(negedge apb_clk);
      end
      if (!apb_pready) begin
        fail("APB access never completed");
      end
      rdata = apb_prdata;
      error = apb_pslverr;
      @(posedge apb_clk);
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end
  endtask

  task automatic apb_expect_read(input [11:0] address, input [31:0] expected, input bit expected_error);
    reg [31:0] value;
    bit error;
    begin
      apb_access(1'b0, address, 32'd0, value, error);
      if (error !== expected_error || value !== expected) begin
        fail($sformatf("read 0x%03h gave 0x%08h err %0d, expected 0x%08h err %0d",
                       address, value, error, expected, expected_error));
      end
    end
  endtask

  task automatic apb_expect_write(input [11:0] address, input [31:0] value, input bit expected_error);
    reg [31:0] unused;
    bit error;
    begin
      apb_access(1'b1, address, value, unused, error);
      if (error !== expected_error) begin
        fail($sformatf("write 0x%08h to 0x%03h gave err %0d", value, address, error));
      end
    end
  endtask

  // Stream sources
  function automatic [63:0] weight_beat(input integer bin);
    weight_beat = {16'(bin * 7 + 3), 16'(bin ^ 16'h5a5a), 16'(bin + 16'h1000), 16'(bin)};
  endfunction

  function automatic [11:0] sample_value(input integer block, input integer position, input bit q);
    sample_value = 12'(position * 3 + block * 101 + (q ? 12'h400 : 12'h0));
  endfunction

  function automatic [95:0] sample_beat(input integer block, input integer beat);
    reg [95:0] value;
    integer j;
    begin
      for (j = 0; j < 4; j = j + 1) begin
        value[24 * j +: 12] = sample_value(block, 4 * beat + j, 1'b0);
        value[24 * j + 12 +: 12] = sample_value(block, 4 * beat + j, 1'b1);
      end
      sample_beat = value;
    end
  endfunction

  realtime last_bin_time = 0;
  realtime first_sample_time = 0;

  task automatic load_weights(input integer gap_at);
    integer bin;
    begin
      bin = 0;
      while (bin < 512) begin
        @(negedge core_clk);
        weights_valid = 1'b1;
        weights_data = weight_beat(bin);
        if (weights_ready) begin
          bin = bin + 1;
          last_bin_time = $realtime;
        end
        // A pause with samples offered, which must not take the grant
        if (bin == gap_at && weights_ready) begin
          @(negedge core_clk);
          weights_valid = 1'b0;
          samples_valid = 1'b1;
          samples_data = sample_beat(0, 0);
          repeat (20) begin
            @(negedge core_clk);
            if (samples_ready) begin
              fail("samples_ready high during a partial weight load");
            end
          end
          samples_valid = 1'b0;
        end
      end
      @(negedge core_clk);
      weights_valid = 1'b0;
    end
  endtask

  task automatic load_block(input integer block);
    integer beat;
    begin
      beat = 0;
      while (beat < 128) begin
        @(negedge core_clk);
        samples_valid = 1'b1;
        samples_data = sample_beat(block, beat);
        if (samples_ready) begin
          if (beat == 0) begin
            first_sample_time = $realtime;
          end
          beat = beat + 1;
        end
      end
      @(negedge core_clk);
      samples_valid = 1'b0;
    end
  endtask

  // Checks against the memories
  function automatic integer bank(input integer word);
    bank = (word & 1) ^ ((word >> 2) & 1) ^ ((word >> 4) & 1) ^ ((word >> 6) & 1);
  endfunction

  task automatic check_weights;
    integer word;
    reg [127:0] expected;
    begin
      for (word = 0; word < 256; word = word + 1) begin
        expected = {weight_beat(2 * word + 1), weight_beat(2 * word)};
        if (dut.u_wt.u_ram.mem[word] !== expected) begin
          fail($sformatf("u_wt word %0d holds %h", word, dut.u_wt.u_ram.mem[word]));
        end
      end
    end
  endtask

  task automatic check_set_a(input integer block);
    integer word;
    integer half;
    integer position;
    reg [63:0] stored;
    reg [63:0] expected;
    begin
      for (word = 0; word < 256; word = word + 1) begin
        for (half = 0; half < 2; half = half + 1) begin
          position = 2 * word + half;
          expected[32 * half +: 32] = {sample_value(block, position, 1'b1), 4'd0,
                                       sample_value(block, position, 1'b0), 4'd0};
        end
        if (bank(word) == 0) begin
          stored = dut.u_ws0.u_ram.mem[word >> 1];
        end else begin
          stored = dut.u_ws1.u_ram.mem[word >> 1];
        end
        if (stored !== expected) begin
          fail($sformatf("set A word %0d holds %h, expected %h", word, stored, expected));
        end
      end
    end
  endtask

  // Block time from the received FFT start to the last slice done
  integer core_cycle = 0;
  integer block_start = 0;
  string block_times = "";

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
  end

  always @(negedge core_clk) begin
    if (!dut.rst && dut.u_sequencer.block_taken) begin
      block_start = core_cycle;
    end
    if (!dut.rst && dut.u_slicer.done && dut.u_slicer.last_pass) begin
      block_times = {block_times, $sformatf(" %0d", core_cycle - block_start + 1)};
    end
  end

  // Phase trace
  // F and I are forward and inverse transforms, W a weighting, S a slice and
  // L a last slice.
  string trace = "";

  always @(negedge core_clk) begin
    if (!dut.rst) begin
      if (dut.u_fft.start) begin
        trace = {trace, dut.u_fft.inverse ? "I" : "F"};
        if (!dut.enable_fft) begin
          fail("transform gate closed at its start");
        end
      end
      if (dut.u_weighting.start) begin
        trace = {trace, "W"};
        if (!dut.enable_mem || !dut.enable_wlane[0]) begin
          fail("weighting gates closed at its start");
        end
        if (dut.u_weighting.first_pass == dut.enable_wfb) begin
          fail("feedback gate does not follow the pass");
        end
      end
      if (dut.u_slicer.start) begin
        trace = {trace, dut.u_slicer.last_pass ? "L" : "S"};
        if (!dut.enable_mem || !dut.enable_slane[0]) begin
          fail("slice gates closed at its start");
        end
        if (dut.u_slicer.first_pass == dut.enable_pred) begin
          fail("predictor gate does not follow the pass");
        end
      end
      if (dut.u_fft.done && !dut.enable_fft) begin
        fail("transform gate closed at its done");
      end
      if (dut.u_weighting.done && !dut.enable_mem) begin
        fail("memory gate closed at the weighting done");
      end
      if (dut.u_slicer.done && !dut.enable_mem) begin
        fail("memory gate closed at the slice done");
      end
    end
    if (samples_ready && weights_ready) begin
      fail("samples_ready and weights_ready both high");
    end
  end

  // Symbol sink with stalls
  // With +expected=FILE the beats are compared with the reference model's.
  reg [63:0] expected_beats [0:447];
  bit compare_data = 1'b0;
  string expected_file;

  initial begin
    if ($value$plusargs("expected=%s", expected_file)) begin
      $readmemh(expected_file, expected_beats);
      compare_data = 1'b1;
    end
  end

  integer beats_seen = 0;
  integer data_errors = 0;
  integer blocks_seen = 0;
  integer stall_seed = 7;

  always @(negedge core_clk) begin
    symbols_ready = ($urandom(stall_seed) % 4) != 0;
    stall_seed = stall_seed + 1;
    if (symbols_valid && symbols_ready) begin
      if ($isunknown(symbols_data)) begin
        fail($sformatf("symbol beat %0d carries unknown bits", beats_seen));
      end
      if (compare_data && beats_seen < 448 && symbols_data !== expected_beats[beats_seen]) begin
        data_errors = data_errors + 1;
        if (data_errors <= 5) begin
          fail($sformatf("symbol beat %0d is %h, model %h", beats_seen, symbols_data, expected_beats[beats_seen]));
        end
      end
      if (symbols_last !== ((beats_seen % 224) == 223)) begin
        fail($sformatf("symbols_last %0d on beat %0d", symbols_last, beats_seen));
      end
      beats_seen = beats_seen + 1;
      if (symbols_last) begin
        blocks_seen = blocks_seen + 1;
      end
    end
  end

  // Reset helpers
  // A core reset of the given length in core cycles, or of four apb_clk
  // cycles when the length is zero
  task automatic core_reset_pulse(input integer core_cycles);
    begin
      @(negedge core_clk);
      core_rst_n = 1'b0;
      #0.01;
      if (samples_ready || weights_ready || symbols_valid) begin
        fail("a port stayed open at the reset assertion");
      end
      if (core_cycles == 0) begin
        repeat (4) @(posedge apb_clk);
      end else begin
        repeat (core_cycles) @(posedge core_clk);
      end
      @(negedge core_clk);
      core_rst_n = 1'b1;
    end
  endtask

  // Every gate enable is held on from the second cycle of a core reset
  integer reset_cycles = 0;

  always @(negedge core_clk) begin
    if (dut.rst) begin
      reset_cycles = reset_cycles + 1;
    end else begin
      reset_cycles = 0;
    end
    if (reset_cycles > 2) begin
      if (!(&{dut.enable_fft, dut.enable_wsrd, dut.enable_wswr, dut.enable_wlane, dut.enable_wfb,
              dut.enable_slane, dut.enable_pred, dut.enable_sin, dut.enable_win, dut.enable_sout,
              dut.enable_reg, dut.enable_mem})) begin
        fail("a clock gate is closed during reset");
      end
    end
  end

  task automatic wait_core(input integer cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  reg [31:0] value;
  bit error;
  integer cycle;
  integer wait_limit;

  initial begin
    // Resets at their minimum length
    // They fall after time zero so that the synchronizers see an edge.
    #0.1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (4) @(posedge apb_clk);
    #0.3;
    if (samples_ready || weights_ready || symbols_valid) begin
      fail("a port is open during reset");
    end
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    cycle = 0;
    while (!weights_ready && cycle < 10) begin
      @(posedge core_clk);
      cycle = cycle + 1;
    end
    if (cycle > 4) begin
      fail($sformatf("weights_ready took %0d cycles after reset", cycle));
    end
    if (dut.u_stream_out.count !== 6'd0 || dut.u_stream_out.write_pointer !== 5'd0
        || dut.u_stream_out.read_pair !== 4'd0 || dut.u_stream_out.last_pair !== 16'd0
        || dut.u_stream_in.beat_count !== 7'd0 || dut.u_stream_in.bin_count !== 9'd0
        || dut.u_stream_in.load_valid !== 1'b0 || dut.u_stream_in.weight_write !== 1'b0) begin
      fail("gated state not reset");
    end

    // Register reset values
    apb_expect_read(PASSES, 32'd3, 1'b0);
    apb_expect_read(MODULATION, 32'd1, 1'b0);
    apb_expect_read(FB_SCALE2, 32'd16384, 1'b0);
    apb_expect_read(FB_SCALE3, 32'd16384, 1'b0);
    apb_expect_read(TAPS, 32'd0, 1'b0);
    apb_expect_read(CONTROL, 32'd0, 1'b0);
    apb_expect_read(STATUS, 32'd0, 1'b0);
    apb_expect_read(BLOCK_COUNT, 32'd0, 1'b0);

    // Writes, range checks and refused accesses
    apb_expect_write(PASSES, 32'd2, 1'b0);
    apb_expect_read(PASSES, 32'd2, 1'b0);
    apb_expect_write(PASSES, 32'd0, 1'b1);
    apb_expect_write(PASSES, 32'h0000_0101, 1'b1);
    apb_expect_read(PASSES, 32'd2, 1'b0);
    apb_expect_write(MODULATION, 32'd2, 1'b0);
    apb_expect_write(MODULATION, 32'd3, 1'b1);
    apb_expect_read(MODULATION, 32'd2, 1'b0);
    apb_expect_write(FB_SCALE2, 32'd16385, 1'b1);
    apb_expect_write(FB_SCALE2, 32'd12000, 1'b0);
    apb_expect_write(FB_SCALE3, 32'd16384, 1'b0);
    apb_expect_read(FB_SCALE2, 32'd12000, 1'b0);
    apb_expect_write(TAPS, 32'hF00D_8001, 1'b0);
    apb_expect_read(TAPS, 32'hF00D_8001, 1'b0);
    apb_expect_write(CONTROL, 32'd2, 1'b1);
    apb_expect_write(CONTROL, 32'd1, 1'b0);
    apb_expect_write(STATUS, 32'd0, 1'b1);
    apb_expect_write(BLOCK_COUNT, 32'd0, 1'b1);
    apb_expect_read(12'h020, 32'd0, 1'b1);
    apb_expect_read(12'h002, 32'd0, 1'b1);
    apb_expect_write(12'hFFC, 32'd1, 1'b1);

    // An access while the core is in reset is refused
    fork
      core_reset_pulse(0);
      begin
        repeat (2) @(posedge apb_clk);
        apb_expect_read(PASSES, 32'd0, 1'b1);
      end
    join
    wait_core(8);
    apb_expect_read(PASSES, 32'd3, 1'b0);

    // An access in the first cycle after an APB reset completes normally
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (4) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_access(1'b1, PASSES, 32'd2, value, error);
    if (error) begin
      fail("access right after the APB reset was refused");
    end
    apb_expect_read(PASSES, 32'd2, 1'b0);
    apb_expect_write(TAPS, 32'h0C00_F000, 1'b0);

    // Samples before any weights are not taken
    @(negedge core_clk);
    samples_valid = 1'b1;
    samples_data = sample_beat(0, 0);
    repeat (300) begin
      @(negedge core_clk);
      if (samples_ready) begin
        fail("samples taken before a weight load");
      end
    end
    samples_valid = 1'b0;

    // Weight load with a pause
    load_weights(100);
    wait_core(4);
    check_weights();
    apb_expect_read(STATUS, 32'h0000_0002, 1'b0);

    // First block, two passes
    load_block(0);
    wait_core(4);
    check_set_a(0);

    // Next block with three passes, offered once the last slice begins
    wait (dut.u_slicer.start && dut.u_slicer.last_pass);
    apb_expect_write(PASSES, 32'd3, 1'b0);
    load_block(1);
    wait_core(4);
    check_set_a(1);

    // Weights offered during a block are held back until it has left
    @(negedge core_clk);
    weights_valid = 1'b1;
    weights_data = weight_beat(0);
    wait_limit = 0;
    while (!weights_ready && wait_limit < 20000) begin
      @(negedge core_clk);
      wait_limit = wait_limit + 1;
    end
    if (dut.u_sequencer.phase != 3'd0) begin
      fail("weights taken while a block is in flight");
    end
    weights_valid = 1'b0;
    wait (blocks_seen == 2);
    wait_core(10);

    if (trace != "FWISFWILFWISFWISFWIL") begin
      fail($sformatf("phase trace %s", trace));
    end
    if (beats_seen != 448) begin
      fail($sformatf("%0d symbol beats", beats_seen));
    end
    apb_expect_read(BLOCK_COUNT, 32'd2, 1'b0);
    apb_expect_read(STATUS, 32'h0000_0002, 1'b0);
    apb_expect_write(CONTROL, 32'd1, 1'b0);
    apb_expect_read(BLOCK_COUNT, 32'd0, 1'b0);

    // A core reset clears the weight-loaded state
    // The APB side sees the core reset end three apb_clk cycles late.
    core_reset_pulse(0);
    repeat (4) @(posedge apb_clk);
    apb_expect_read(STATUS, 32'd0, 1'b0);
    apb_expect_read(PASSES, 32'd3, 1'b0);

    // An APB reset during an access, which is then repeated after the reset
    fork
      begin
        apb_access(1'b1, PASSES, 32'd2, value, error);
        if (error) begin
          fail("access across an APB reset was refused");
        end
      end
      begin
        repeat (3) @(posedge apb_clk);
        @(negedge apb_clk);
        apb_rst_n = 1'b0;
        repeat (4) @(posedge apb_clk);
        @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
    join
    apb_expect_read(PASSES, 32'd2, 1'b0);
    apb_expect_write(TAPS, 32'h0C00_F000, 1'b0);

    // Weights and samples offered together to an idle engine: the weights go first
    load_weights(0);
    fork
      load_weights(0);
      load_block(0);
    join
    if (first_sample_time <= last_bin_time) begin
      fail("a sample was taken before the last bin of the weight load");
    end

    // A 16-cycle core reset in the last slice with symbols queued drops the
    // partial block
    wait (beats_seen == 448 + 40);
    core_reset_pulse(16);
    beats_seen = 0;
    repeat (4) @(posedge apb_clk);
    apb_expect_read(STATUS, 32'd0, 1'b0);
    apb_expect_read(BLOCK_COUNT, 32'd0, 1'b0);

    // The same block again after the reset
    apb_expect_write(PASSES, 32'd2, 1'b0);
    apb_expect_write(TAPS, 32'h0C00_F000, 1'b0);
    load_weights(0);
    load_block(0);
    wait (blocks_seen == 3);
    wait_core(10);
    if (beats_seen != 224) begin
      fail($sformatf("%0d symbol beats after the reset", beats_seen));
    end
    apb_expect_read(BLOCK_COUNT, 32'd1, 1'b0);

    $display("SMOKE trace %s, %0d blocks, %0d beats differ from the model", trace, blocks_seen, data_errors);
    $display("SMOKE block cycles:%s", block_times);
    if (!compare_data) begin
      $display("SMOKE symbol data not compared");
    end
    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("SMOKE FAIL: watchdog");
    $finish;
  end

endmodule
