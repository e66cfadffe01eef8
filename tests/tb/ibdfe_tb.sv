// Self-checking top-level testbench of the IBDFE engine
`timescale 1ns/1ps

module ibdfe_tb;

  // Register map
  localparam logic [11:0] PASSES_ADDR      = 12'h000;
  localparam logic [11:0] MODULATION_ADDR  = 12'h004;
  localparam logic [11:0] FB_SCALE2_ADDR   = 12'h008;
  localparam logic [11:0] FB_SCALE3_ADDR   = 12'h00C;
  localparam logic [11:0] TAPS_ADDR        = 12'h010;
  localparam logic [11:0] CONTROL_ADDR     = 12'h014;
  localparam logic [11:0] STATUS_ADDR      = 12'h018;
  localparam logic [11:0] BLOCK_COUNT_ADDR = 12'h01C;

  localparam int EXPECT_NORMAL = 0;
  localparam int EXPECT_ALT    = 1;
  localparam int EXPECT_EITHER = 2;

  localparam int MAX_BLOCKS = 8;
  localparam int MAX_SETS   = 2;

  // Period of the rotation pace and of the one-pass power run
  localparam int SLOT_CYCLES = 8650;

  // The race case holds one alternative, for its block 1
  localparam int ALT_BLOCK = 1;

  // Margin after which a block's received FFT has surely started
  localparam int FFT_START_MARGIN = 64;

  // Clocks, resets and ports
  logic core_clk = 0;
  logic apb_clk = 0;
  logic core_rst_n = 0;
  logic apb_rst_n = 0;

  logic        samples_valid = 0;
  wire         samples_ready;
  logic [95:0] samples_data = '0;
  logic        weights_valid = 0;
  wire         weights_ready;
  logic [63:0] weights_data = '0;
  wire         symbols_valid;
  logic        symbols_ready = 0;
  wire         symbols_last;
  wire  [63:0] symbols_data;

  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  logic        scan_en = 0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  logic strict_load = 0;
  int   monitor_errors;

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

  ibdfe_tb_monitor monitor (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .samples_valid (samples_valid),
    .samples_ready (samples_ready),
    .weights_valid (weights_valid),
    .weights_ready (weights_ready),
    .symbols_valid (symbols_valid),
    .symbols_ready (symbols_ready),
    .symbols_last  (symbols_last),
    .symbols_data  (symbols_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .strict_load   (strict_load),
    .errors        (monitor_errors)
  );

  // Run settings
  string  test_name = "workload";
  int     seed = 1;
  real    core_period = 0.941;
  real    apb_period = 10.0;
  int     core_reset_cycles = 16;
  real    apb_reset_ns = 40.0;
  longint max_cycles = 100000;
  real    core_high_ns;
  real    core_low_ns;
  real    apb_high_ns;
  real    apb_low_ns;

  // Case vectors
  int          case_blocks = 0;
  bit          case_has_alt = 0;
  logic [95:0] sample_mem [0:128*MAX_BLOCKS-1];
  logic [63:0] weight_mem [0:512*MAX_SETS-1];
  logic [31:0] config_mem [0:8*MAX_BLOCKS-1];
  logic [31:0] alt_config_mem [0:7];
  logic [63:0] symbol_mem [0:224*MAX_BLOCKS-1];
  logic [63:0] alt_symbol_mem [0:223];

  // Reporting
  int     errors = 0;
  longint cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void note(input string message);
    $display("NOTE %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic finish_bench();
    int total;
    repeat (8) @(posedge core_clk);
    total = errors + monitor_errors;
    $display("run %s: %0d core cycles, %0.1f ns, %0d error(s)", test_name, cycle, $realtime, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Case loading
  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case(input string name);
    string dir;
    dir = {"tests/cases/", name, "/"};
    foreach (config_mem[i]) config_mem[i] = '1;
    foreach (alt_config_mem[i]) alt_config_mem[i] = '1;
    foreach (symbol_mem[i]) symbol_mem[i] = '0;
    foreach (alt_symbol_mem[i]) alt_symbol_mem[i] = '0;
    if (!file_exists({dir, "blocks.hex"}) || !file_exists({dir, "samples.hex"}) ||
        !file_exists({dir, "weights.hex"}) || !file_exists({dir, "symbols.hex"})) begin
      fail({"vectors missing in ", dir});
      finish_bench();
    end
    $readmemh({dir, "samples.hex"}, sample_mem);
    $readmemh({dir, "weights.hex"}, weight_mem);
    $readmemh({dir, "blocks.hex"}, config_mem);
    $readmemh({dir, "symbols.hex"}, symbol_mem);
    case_has_alt = file_exists({dir, "blocks_alt.hex"}) && file_exists({dir, "symbols_alt.hex"});
    if (case_has_alt) begin
      $readmemh({dir, "blocks_alt.hex"}, alt_config_mem);
      $readmemh({dir, "symbols_alt.hex"}, alt_symbol_mem);
    end
    case_blocks = 0;
    while (case_blocks < MAX_BLOCKS && config_mem[8*case_blocks] != '1)
      case_blocks++;
    loaded_set = -1;
    if (case_has_alt)
      note($sformatf("case %s: %0d blocks and an alternative of block %0d", name, case_blocks, ALT_BLOCK));
    else
      note($sformatf("case %s: %0d blocks", name, case_blocks));
  endtask

  function automatic logic [31:0] config_value(input int block, input int field, input bit alternative);
    return alternative ? alt_config_mem[field] : config_mem[8*block + field];
  endfunction

  function automatic int block_set(input int block);
    return int'(config_mem[8*block + 5]);
  endfunction

  function automatic int block_passes(input int block);
    return int'(config_mem[8*block]);
  endfunction

  // Block bookkeeping since the last core reset
  typedef struct packed {
    int     block;
    int     mode;
    longint not_before;
  } block_job_t;

  typedef struct packed {
    int block;
    int mode;
    int order;
  } expect_t;

  typedef struct packed {
    int set;
    int gap_pct;
  } weight_job_t;

  block_job_t  sample_jobs[$];
  weight_job_t weight_jobs[$];
  expect_t     expect_queue[$];
  int          blocks_pushed = 0;
  int          blocks_started = 0;
  longint      loaded_at[$];
  longint      done_at[$];
  int          loaded_set = -1;
  int          weight_beats = 0;
  int          sample_beats = 0;

  // Over the whole run, for the figures
  longint      last_symbol_cycles[$];
  real         last_symbol_ns[$];
  longint      latencies[$];
  longint      progress_at = 0;
  longint      block_event_at = 0;

  // Sample source
  int          sample_gap_pct = 0;
  bit          sample_busy = 0;
  bit          sample_offered = 0;
  block_job_t  sample_job;
  int          sample_beat = 0;
  bit          sample_hold = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && samples_valid && samples_ready) begin
      if (sample_beat == 0)
        block_started(sample_job);
      sample_beat++;
      sample_beats++;
      sample_offered = 0;
      progress_at = cycle;
      if (sample_beat == 128) begin
        loaded_at.push_back(cycle);
        sample_busy = 0;
      end
    end
    if (!sample_offered) begin
      if (!sample_busy && sample_jobs.size() != 0 && sample_jobs[0].not_before <= cycle) begin
        sample_job = sample_jobs.pop_front();
        sample_busy = 1;
        sample_beat = 0;
      end
      if (sample_busy && !(sample_hold && sample_beat == 127) &&
          $urandom_range(99, 0) >= sample_gap_pct) begin
        samples_valid <= 1;
        samples_data <= sample_mem[128*sample_job.block + sample_beat];
        sample_offered = 1;
      end else begin
        samples_valid <= 0;
        samples_data <= {$urandom, $urandom, $urandom};
      end
    end
  end

  function automatic void block_started(input block_job_t job);
    expect_t entry;
    entry.block = job.block;
    entry.mode = job.mode;
    entry.order = blocks_started;
    expect_queue.push_back(entry);
    blocks_started++;
    block_event_at = cycle;
    if (loaded_set != block_set(job.block))
      fail($sformatf("block %0d started with weight set %0d loaded, its vectors use set %0d",
                     job.block, loaded_set, block_set(job.block)));
  endfunction

  // Weight source
  bit          weight_busy = 0;
  bit          weight_offered = 0;
  weight_job_t weight_job;
  int          weight_bin = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && weights_valid && weights_ready) begin
      if (weight_bin == 0)
        loaded_set = -1;
      weight_bin++;
      weight_beats++;
      weight_offered = 0;
      progress_at = cycle;
      if (weight_bin == 512) begin
        loaded_set = weight_job.set;
        weight_busy = 0;
      end
    end
    if (!weight_offered) begin
      if (!weight_busy && weight_jobs.size() != 0) begin
        weight_job = weight_jobs.pop_front();
        weight_busy = 1;
        weight_bin = 0;
      end
      if (weight_busy && (weight_bin == 0 || $urandom_range(99, 0) >= weight_job.gap_pct)) begin
        weights_valid <= 1;
        weights_data <= weight_mem[512*weight_job.set + weight_bin];
        weight_offered = 1;
      end else begin
        weights_valid <= 0;
        weights_data <= {$urandom, $urandom};
      end
    end
  end

  // Symbol sink
  int  symbol_stall_pct = 0;
  bit  symbol_hold = 0;
  int  sink_beat = 0;
  int  sink_normal_differences = 0;
  int  sink_alt_differences = 0;
  int  sink_differences = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && symbols_valid && symbols_ready)
      take_symbol(symbols_data, symbols_last);
    symbols_ready <= !symbol_hold && $urandom_range(99, 0) >= symbol_stall_pct;
  end

  function automatic void take_symbol(input logic [63:0] data, input logic last);
    expect_t     entry;
    logic [63:0] normal;
    logic [63:0] alternative;
    progress_at = cycle;
    if (expect_queue.size() == 0) begin
      fail("symbol beat with no block expected");
      return;
    end
    entry = expect_queue[0];
    normal = symbol_mem[224*entry.block + sink_beat];
    alternative = alt_symbol_mem[sink_beat];
    if (data !== normal)
      sink_normal_differences++;
    if (data !== alternative)
      sink_alt_differences++;
    if ((entry.mode == EXPECT_NORMAL && data !== normal) || (entry.mode == EXPECT_ALT && data !== alternative)) begin
      sink_differences++;
      if (sink_differences <= 3)
        fail($sformatf("block %0d (order %0d) beat %0d: symbols_data %016h, expected %016h",
                       entry.block, entry.order, sink_beat, data,
                       entry.mode == EXPECT_ALT ? alternative : normal));
    end
    sink_beat++;
    if (last || sink_beat == 224)
      block_finished(entry);
  endfunction

  function automatic void block_finished(input expect_t entry);
    if (sink_beat != 224)
      fail($sformatf("block %0d ended after %0d symbol beats", entry.block, sink_beat));
    if (sink_differences > 0)
      fail($sformatf("block %0d (order %0d): %0d of 224 symbol beats differ",
                     entry.block, entry.order, sink_differences));
    if (entry.mode == EXPECT_EITHER) begin
      if (sink_normal_differences != 0 && sink_alt_differences != 0)
        fail($sformatf("block %0d (order %0d) matches neither configuration: %0d beats differ from the earlier one, %0d from the new one",
                       entry.block, entry.order, sink_normal_differences, sink_alt_differences));
      else if (sink_normal_differences == 0)
        note($sformatf("block %0d (order %0d) took the earlier configuration", entry.block, entry.order));
      else
        note($sformatf("block %0d (order %0d) took the new configuration", entry.block, entry.order));
    end
    expect_queue.pop_front();
    done_at.push_back(cycle);
    block_event_at = cycle;
    last_symbol_cycles.push_back(cycle);
    last_symbol_ns.push_back($realtime);
    if (entry.order < loaded_at.size())
      latencies.push_back(cycle - loaded_at[entry.order]);
    sink_beat = 0;
    sink_differences = 0;
    sink_normal_differences = 0;
    sink_alt_differences = 0;
  endfunction

  // Watchdog
  initial begin
    forever begin
      @(posedge core_clk);
      if (cycle > max_cycles) begin
        fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
        finish_bench();
      end
      if ((expect_queue.size() != 0 || sample_busy || weight_busy) && cycle - progress_at > 20000) begin
        fail("watchdog: no transfer for 20000 cycles with work outstanding");
        finish_bench();
      end
      if (expect_queue.size() != 0 && cycle - block_event_at > 30000) begin
        fail("watchdog: no symbols_last for 30000 cycles with a block in the engine");
        finish_bench();
      end
    end
  end

  // APB master
  bit     apb_busy = 0;
  int     apb_edges_since_core_reset = 0;
  longint apb_setup_cycle = 0;
  event   apb_setup_event;

  always @(posedge apb_clk) begin
    if (!core_rst_n)
      apb_edges_since_core_reset <= 0;
    else if (apb_edges_since_core_reset < 1000)
      apb_edges_since_core_reset <= apb_edges_since_core_reset + 1;
  end

  // An access returns aborted when apb_rst_n cut it off. The two-cycle floor
  // on apb_pready is not applied near a core reset, which the APB side may
  // answer at once.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    int waits;
    bit near_core_reset;
    while (apb_busy)
      @(posedge apb_clk);
    apb_busy = 1;
    rdata = '0;
    error = 0;
    aborted = 0;
    @(posedge apb_clk);
    if (!apb_rst_n) begin
      aborted = 1;
      apb_busy = 0;
      return;
    end
    near_core_reset = apb_edges_since_core_reset < 6;
    apb_setup_cycle = cycle;
    -> apb_setup_event;
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge apb_clk);
    if (apb_rst_n) begin
      apb_penable <= 1;
      waits = 0;
      forever begin
        @(posedge apb_clk);
        if (!apb_rst_n) begin
          aborted = 1;
          break;
        end
        waits++;
        if (!core_rst_n || apb_edges_since_core_reset < 6)
          near_core_reset = 1;
        if (apb_pready) begin
          rdata = apb_prdata;
          error = apb_pslverr;
          if (waits < 3 && !near_core_reset)
            fail($sformatf("apb_pready after %0d access cycle(s) at 0x%03h, two wait cycles at least", waits, address));
          break;
        end
        if (waits > 100) begin
          fail($sformatf("apb_pready never rose at 0x%03h", address));
          aborted = 1;
          break;
        end
      end
    end else begin
      aborted = 1;
    end
    apb_psel <= 0;
    apb_penable <= 0;
    apb_busy = 0;
  endtask

  // Register mirror of PASSES, MODULATION, FB_SCALE2, FB_SCALE3 and TAPS
  logic [31:0] mirror [0:4];
  localparam logic [31:0] RESET_VALUE [0:4] = '{32'd3, 32'd1, 32'd16384, 32'd16384, 32'd0};

  function automatic void mirror_reset();
    for (int i = 0; i < 5; i++)
      mirror[i] = RESET_VALUE[i];
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value, input bit expect_error);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    apb_access(1, address, value, rdata, error, aborted);
    if (aborted)
      fail($sformatf("write 0x%08h to 0x%03h aborted", value, address));
    else if (error != expect_error)
      fail($sformatf("write 0x%08h to 0x%03h: apb_pslverr %0d, expected %0d", value, address, error, expect_error));
    else if (!error && address <= TAPS_ADDR)
      mirror[address >> 2] = value;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value, input bit expect_error);
    bit error;
    bit aborted;
    apb_access(0, address, '0, value, error, aborted);
    if (aborted)
      fail($sformatf("read of 0x%03h aborted", address));
    else if (error != expect_error)
      fail($sformatf("read of 0x%03h: apb_pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value, 0);
    if (value !== expected)
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  task automatic check_mirror();
    for (int i = 0; i < 5; i++)
      reg_expect(12'(4*i), mirror[i]);
  endtask

  task automatic check_reset_values();
    for (int i = 0; i < 5; i++)
      reg_expect(12'(4*i), RESET_VALUE[i]);
    reg_expect(CONTROL_ADDR, 0);
    reg_expect(BLOCK_COUNT_ADDR, 0);
  endtask

  // Block configuration
  function automatic bit config_differs(input int block, input bit alternative);
    for (int i = 0; i < 5; i++)
      if (config_value(block, i, alternative) != mirror[i])
        return 1;
    return 0;
  endfunction

  // Writes the registers of a block that differ from the mirror, or all
  // of them when forced.
  task automatic write_config(input int block, input bit alternative, input bit force_all);
    for (int i = 0; i < 5; i++)
      if (force_all || config_value(block, i, alternative) != mirror[i])
        reg_write(12'(4*i), config_value(block, i, alternative), 0);
  endtask

  // Resets
  task automatic power_up();
    mirror_reset();
    core_rst_n = 0;
    apb_rst_n = 0;
    repeat (core_reset_cycles + 8) @(posedge core_clk);
    #(core_period * 0.3);
    apb_rst_n = 1;
    core_rst_n = 1;
    repeat (8) @(posedge core_clk);
  endtask

  task automatic flush_core_side();
    sample_jobs.delete();
    weight_jobs.delete();
    expect_queue.delete();
    loaded_at.delete();
    done_at.delete();
    sample_busy = 0;
    sample_offered = 0;
    samples_valid <= 0;
    weight_busy = 0;
    weight_offered = 0;
    weights_valid <= 0;
    blocks_pushed = 0;
    blocks_started = 0;
    loaded_set = -1;
    sink_beat = 0;
    sink_differences = 0;
    sink_normal_differences = 0;
    sink_alt_differences = 0;
    mirror_reset();
  endtask

  // Asserts core_rst_n in mid-cycle for a whole number of core cycles. The
  // sources drop everything, as the interface asks of them.
  task automatic core_reset_assert();
    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 0;
    flush_core_side();
  endtask

  task automatic core_reset_release(input int length);
    repeat (length) @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1;
  endtask

  task automatic apb_reset_pulse();
    apb_rst_n = 0;
    #(apb_reset_ns);
    apb_rst_n = 1;
  endtask

  // Block flow
  task automatic push_weights(input int set, input int gap_pct);
    weight_job_t job;
    job.set = set;
    job.gap_pct = gap_pct;
    weight_jobs.push_back(job);
  endtask

  task automatic push_block(input int block, input int mode, input longint not_before);
    block_job_t job;
    job.block = block;
    job.mode = mode;
    job.not_before = not_before;
    sample_jobs.push_back(job);
    blocks_pushed++;
  endtask

  task automatic wait_cycle(input longint target);
    while (cycle < target)
      @(posedge core_clk);
  endtask

  // Waits until the received FFT of every block pushed so far has started:
  // the block is loaded and the block ahead of it has left the engine.
  task automatic wait_fft_started();
    int n;
    longint t;
    n = blocks_pushed;
    if (n == 0)
      return;
    while (loaded_at.size() < n || (n >= 2 && done_at.size() < n - 1))
      @(posedge core_clk);
    t = loaded_at[n-1];
    if (n >= 2 && done_at[n-2] > t)
      t = done_at[n-2];
    wait_cycle(t + FFT_START_MARGIN);
  endtask

  task automatic send_block(input int block, input int mode, input longint not_before, input bit force_config);
    if (force_config || config_differs(block, mode == EXPECT_ALT)) begin
      wait_fft_started();
      write_config(block, mode == EXPECT_ALT, force_config);
    end
    push_block(block, mode, not_before);
  endtask

  task automatic wait_weights_loaded(input int set);
    while (loaded_set != set || weight_busy || weight_jobs.size() != 0)
      @(posedge core_clk);
  endtask

  task automatic wait_all_done();
    while (done_at.size() < blocks_pushed)
      @(posedge core_clk);
  endtask

  task automatic load_weights(input int set, input int gap_pct);
    push_weights(set, gap_pct);
    wait_weights_loaded(set);
  endtask

  function automatic longint largest_gap();
    longint largest = 0;
    for (int i = 1; i < last_symbol_cycles.size(); i++)
      if (last_symbol_cycles[i] - last_symbol_cycles[i-1] > largest)
        largest = last_symbol_cycles[i] - last_symbol_cycles[i-1];
    return largest;
  endfunction

  // Workload: back-to-back three-pass blocks
  task automatic test_workload();
    max_cycles = 45000;
    load_case("workload");
    power_up();
    push_weights(0, 0);
    write_config(0, 0, 0);
    strict_load = 1;
    for (int b = 0; b < case_blocks; b++)
      send_block(b, EXPECT_NORMAL, 0, 0);
    wait_all_done();
    strict_load = 0;
    $display("FIGURE block_cycles %0d", largest_gap());
    $display("FIGURE window_from_ns %0.1f", last_symbol_ns[0]);
    $display("FIGURE window_to_ns %0.1f", last_symbol_ns[last_symbol_ns.size()-1]);
    reg_expect(STATUS_ADDR, 32'h2);
    reg_expect(BLOCK_COUNT_ADDR, case_blocks);
  endtask

  // Rotation: three-pass blocks, one per slot
  task automatic test_rotation();
    longint start;
    longint largest = 0;
    max_cycles = 45000;
    load_case("workload");
    power_up();
    push_weights(0, 0);
    write_config(0, 0, 0);
    wait_weights_loaded(0);
    start = cycle + 8;
    for (int b = 0; b < case_blocks; b++)
      send_block(b, EXPECT_NORMAL, start + b * SLOT_CYCLES, 0);
    wait_all_done();
    foreach (latencies[i])
      if (latencies[i] > largest)
        largest = latencies[i];
    $display("FIGURE latency_cycles %0d", largest);
  endtask

  // One-pass blocks, one per slot
  task automatic test_onepass();
    longint start;
    real from_ns;
    max_cycles = 40000;
    load_case("onepass");
    power_up();
    push_weights(0, 0);
    write_config(0, 0, 0);
    wait_weights_loaded(0);
    start = cycle + 8;
    for (int b = 0; b < case_blocks; b++)
      send_block(b, EXPECT_NORMAL, start + b * SLOT_CYCLES, 0);
    wait_cycle(start);
    from_ns = $realtime;
    wait_all_done();
    wait_cycle(start + case_blocks * SLOT_CYCLES);
    $display("FIGURE window_from_ns %0.1f", from_ns);
    $display("FIGURE window_to_ns %0.1f", $realtime);
    reg_expect(BLOCK_COUNT_ADDR, case_blocks);
  endtask

  // Idle: weights loaded, no block
  task automatic test_idle();
    longint start;
    real from_ns;
    bit weights_ready_low = 0;
    bit other_high = 0;
    max_cycles = 25000;
    load_case("workload");
    power_up();
    write_config(0, 0, 0);
    load_weights(0, 0);
    repeat (16) @(posedge core_clk);
    start = cycle;
    from_ns = $realtime;
    while (cycle < start + 20000) begin
      @(posedge core_clk);
      if (!weights_ready && !weights_ready_low) begin
        fail("weights_ready low in an idle engine");
        weights_ready_low = 1;
      end
      if ((samples_ready || symbols_valid) && !other_high) begin
        fail("samples_ready or symbols_valid high in an idle engine");
        other_high = 1;
      end
    end
    $display("FIGURE window_from_ns %0.1f", from_ns);
    $display("FIGURE window_to_ns %0.1f", $realtime);
    reg_expect(STATUS_ADDR, 32'h2);
    reg_expect(BLOCK_COUNT_ADDR, 0);
  endtask

  // Mixed modulations and passes with gaps and stalls, and a second
  // weight set offered while the next block waits
  task automatic test_mixed();
    int set;
    max_cycles = 70000;
    load_case("mixed");
    power_up();
    sample_gap_pct = 25;
    symbol_stall_pct = 30;
    set = block_set(0);
    push_weights(set, 30);
    for (int b = 0; b < case_blocks; b++) begin
      if (block_set(b) != set) begin
        while (loaded_at.size() < blocks_pushed)
          @(posedge core_clk);
        set = block_set(b);
        push_weights(set, 40);
      end
      send_block(b, EXPECT_NORMAL, 0, 1);
    end
    wait_all_done();
    symbol_stall_pct = 0;
    reg_expect(BLOCK_COUNT_ADDR, case_blocks);
    reg_expect(STATUS_ADDR, 32'h2);
  endtask

  // APB: reset values, every register, refused accesses, STATUS and
  // BLOCK_COUNT while blocks run
  task automatic apb_refused_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] previous;
    reg_read(address, previous, 0);
    reg_write(address, value, 1);
    reg_expect(address, previous);
  endtask

  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] good_passes[3] = '{32'd1, 32'd2, 32'd3};
    logic [31:0] good_modulation[3] = '{32'd0, 32'd2, 32'd1};
    logic [31:0] good_scale[5] = '{32'd0, 32'd1, 32'd16384, 32'h2AAA, 32'h3FFF};
    logic [31:0] good_taps[5] = '{32'hFFFF_FFFF, 32'h8000_7FFF, 32'h7FFF_8000, 32'h0000_0001, 32'h1234_5678};
    logic [31:0] bad_passes[5] = '{32'd0, 32'd4, 32'h8000_0001, 32'h0001_0002, 32'hFFFF_FFFF};
    logic [31:0] bad_modulation[4] = '{32'd3, 32'd4, 32'h0000_0101, 32'hFFFF_FFFF};
    logic [31:0] bad_scale[4] = '{32'd16385, 32'h0000_FFFF, 32'h0001_0000, 32'h8000_0000};
    logic [11:0] unmapped[10] = '{12'h020, 12'h024, 12'h03C, 12'h040, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'h804, 12'hFFC};
    int last_pass;
    bit [3:0] passes_seen;
    longint begin_cycle;
    int begin_loaded;
    int begin_done;
    int begin_started;
    bit block1_pushed;
    max_cycles = 40000;
    load_case("workload");
    power_up();

    // Reset values
    check_reset_values();
    reg_expect(STATUS_ADDR, 0);

    // Writes and reads
    foreach (good_passes[i]) begin
      reg_write(PASSES_ADDR, good_passes[i], 0);
      reg_expect(PASSES_ADDR, good_passes[i]);
    end
    foreach (good_modulation[i]) begin
      reg_write(MODULATION_ADDR, good_modulation[i], 0);
      reg_expect(MODULATION_ADDR, good_modulation[i]);
    end
    foreach (good_scale[i]) begin
      reg_write(FB_SCALE2_ADDR, good_scale[i], 0);
      reg_write(FB_SCALE3_ADDR, ~good_scale[i] & 32'h3FFF, 0);
      reg_expect(FB_SCALE2_ADDR, good_scale[i]);
      reg_expect(FB_SCALE3_ADDR, ~good_scale[i] & 32'h3FFF);
    end
    foreach (good_taps[i]) begin
      reg_write(TAPS_ADDR, good_taps[i], 0);
      reg_expect(TAPS_ADDR, good_taps[i]);
    end

    // Refused writes leave the register as it was
    foreach (bad_passes[i])
      apb_refused_write(PASSES_ADDR, bad_passes[i]);
    foreach (bad_modulation[i])
      apb_refused_write(MODULATION_ADDR, bad_modulation[i]);
    foreach (bad_scale[i]) begin
      apb_refused_write(FB_SCALE2_ADDR, bad_scale[i]);
      apb_refused_write(FB_SCALE3_ADDR, bad_scale[i]);
    end
    reg_write(CONTROL_ADDR, 32'h2, 1);
    reg_write(CONTROL_ADDR, 32'h8000_0001, 1);
    reg_write(CONTROL_ADDR, 32'h0, 0);
    reg_expect(CONTROL_ADDR, 0);
    reg_write(STATUS_ADDR, 32'h2, 1);
    reg_write(BLOCK_COUNT_ADDR, 32'h5, 1);
    reg_expect(STATUS_ADDR, 0);
    reg_expect(BLOCK_COUNT_ADDR, 0);
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'h2, 1);
      reg_read(unmapped[i], value, 1);
      if (value !== 0)
        fail($sformatf("unmapped read of 0x%03h returns 0x%08h", unmapped[i], value));
    end
    check_mirror();

    // STATUS during a slow weight load
    write_config(0, 0, 0);
    push_weights(0, 70);
    while (weight_beats < 5)
      @(posedge core_clk);
    begin_cycle = cycle;
    reg_read(STATUS_ADDR, value, 0);
    if (weight_busy && value !== 32'h4)
      fail($sformatf("STATUS in a weight load reads 0x%08h, expected 0x4", value));
    wait_weights_loaded(0);
    reg_expect(STATUS_ADDR, 32'h2);

    // STATUS and BLOCK_COUNT through two three-pass blocks
    push_block(0, EXPECT_NORMAL, 0);
    last_pass = 0;
    passes_seen = 0;
    block1_pushed = 0;
    while (done_at.size() < 2) begin
      if (!block1_pushed && last_pass == 3) begin
        push_block(1, EXPECT_NORMAL, 0);
        block1_pushed = 1;
      end
      begin_cycle = cycle;
      begin_loaded = loaded_at.size();
      begin_done = done_at.size();
      begin_started = blocks_started;
      reg_read(STATUS_ADDR, value, 0);
      if (loaded_at.size() != begin_loaded || done_at.size() != begin_done || blocks_started != begin_started)
        continue;

      // First block in flight, second not yet started
      if (begin_loaded == 1 && begin_done == 0 && begin_started == 1 &&
          begin_cycle > loaded_at[0] + FFT_START_MARGIN) begin
        if (value[3:0] !== 4'b0011 || value[5:4] == 0 || value[31:6] != 0)
          fail($sformatf("STATUS with one block in flight reads 0x%08h", value));
        else if (int'(value[5:4]) < last_pass)
          fail($sformatf("STATUS pass went back from %0d to %0d", last_pass, value[5:4]));
        else begin
          last_pass = value[5:4];
          passes_seen[value[5:4]] = 1;
        end
      end

      // Second block loaded behind the first
      if (begin_loaded == 2 && begin_done == 0 && (value[3:0] !== 4'b1011 || value[5:4] != 3))
        fail($sformatf("STATUS with a next block loaded reads 0x%08h", value));

      // Second block alone in flight
      if (begin_loaded == 2 && begin_done == 1 && begin_cycle > done_at[0] + FFT_START_MARGIN &&
          (value[3:0] !== 4'b0011 || value[5:4] == 0))
        fail($sformatf("STATUS with the second block in flight reads 0x%08h", value));

      // BLOCK_COUNT lies between the counts before and after the read
      begin_done = done_at.size();
      reg_read(BLOCK_COUNT_ADDR, value, 0);
      if (value < begin_done || value > done_at.size())
        fail($sformatf("BLOCK_COUNT reads %0d with %0d to %0d blocks done", value, begin_done, done_at.size()));
    end
    if (passes_seen[3:1] != 3'b111)
      fail($sformatf("STATUS showed passes %03b of a three-pass block", passes_seen[3:1]));
    wait_all_done();
    reg_expect(BLOCK_COUNT_ADDR, 2);
    reg_expect(STATUS_ADDR, 32'h2);
    reg_write(CONTROL_ADDR, 32'h1, 0);
    reg_expect(BLOCK_COUNT_ADDR, 0);
    reg_expect(CONTROL_ADDR, 0);
    check_mirror();
  endtask

  // Admission: samples before weights, both in one cycle, samples one
  // cycle ahead, and weights offered in the last pass of a run
  task automatic samples_before_weights(input int block);
    int beats;
    write_config(block, 0, 0);
    beats = sample_beats;
    push_block(block, EXPECT_NORMAL, 0);
    repeat (300) @(posedge core_clk);
    if (sample_beats != beats)
      fail("a sample beat was taken before any weight load");
    push_weights(block_set(block), 0);
    wait_all_done();
  endtask

  task automatic test_admission();
    logic [31:0] value;
    max_cycles = 45000;
    load_case("mixed");
    power_up();

    // Samples 300 cycles ahead of the first weights
    samples_before_weights(0);

    // Samples and new weights rise in the same idle cycle
    write_config(3, 0, 0);
    @(negedge core_clk);
    push_block(3, EXPECT_NORMAL, 0);
    push_weights(block_set(3), 0);
    wait_all_done();

    // Samples alone for one cycle, then weights: the block goes first
    @(negedge core_clk);
    push_block(3, EXPECT_NORMAL, 0);
    @(posedge core_clk);
    @(negedge core_clk);
    push_weights(block_set(0), 0);
    wait_all_done();
    wait_weights_loaded(block_set(0));

    // Back to back, new weights offered in the last pass
    send_block(0, EXPECT_NORMAL, 0, 0);
    send_block(1, EXPECT_NORMAL, 0, 0);
    while (done_at.size() < blocks_pushed - 1)
      @(posedge core_clk);
    do
      reg_read(STATUS_ADDR, value, 0);
    while (int'(value[5:4]) != block_passes(1) && done_at.size() < blocks_pushed);
    push_weights(block_set(3), 0);
    send_block(3, EXPECT_NORMAL, 0, 0);
    wait_all_done();

    // After a core reset, samples again ahead of the weights
    core_reset_assert();
    core_reset_release(core_reset_cycles);
    check_after_core_reset(config_value(0, 4, 0));
    samples_before_weights(0);

    // Samples waiting through a weight load, and the next load offered one
    // cycle after its 512th bin: the samples had the port alone for that
    // cycle, so the block goes first, with the set just loaded
    write_config(1, 0, 0);
    push_weights(block_set(1), 0);
    while (!(weight_busy && weight_bin != 0))
      @(negedge core_clk);
    push_block(1, EXPECT_NORMAL, 0);
    while (loaded_set != block_set(1))
      @(negedge core_clk);
    push_weights(block_set(3), 0);
    wait_all_done();
    wait_weights_loaded(block_set(3));
  endtask

  // Configuration timing: writes in every phase of a block, at the next
  // block's first sample, and racing a received FFT start
  task automatic scramble_config();
    case ($urandom_range(4, 0))
      0: reg_write(PASSES_ADDR, $urandom_range(2, 1), 0);
      1: reg_write(MODULATION_ADDR, $urandom_range(1, 0) * 2, 0);
      2: reg_write(TAPS_ADDR, $urandom, 0);
      3: reg_write(FB_SCALE2_ADDR, $urandom_range(16384, 0), 0);
      default: reg_write(FB_SCALE3_ADDR, $urandom_range(16384, 0), 0);
    endcase
  endtask

  // Scrambles the registers while the running block holds its shadow, then
  // writes the next block's configuration as soon as its first sample is
  // taken, which is in the running block's last slice.
  task automatic scramble_until_next(input int block, input bit alternative);
    int started;
    wait_fft_started();
    started = blocks_started;
    push_block(block, alternative ? EXPECT_ALT : EXPECT_NORMAL, 0);
    while (blocks_started == started) begin
      scramble_config();
      for (int i = 0; i < 150 && blocks_started == started; i++)
        @(posedge core_clk);
    end
    write_config(block, alternative, 0);
  endtask

  task automatic race_block(input int offset);
    bit error;
    bit aborted;
    logic [31:0] rdata;
    longint last_beat_at;
    longint access_at;
    longint ready_at;
    int mode;
    wait_all_done();
    write_config(ALT_BLOCK, 0, 0);
    sample_hold = 1;
    push_block(ALT_BLOCK, EXPECT_EITHER, 0);
    while (sample_beat != 127 || !sample_busy)
      @(posedge core_clk);
    repeat (4) @(posedge core_clk);
    fork
      begin
        apb_access(1, PASSES_ADDR, config_value(ALT_BLOCK, 0, 1), rdata, error, aborted);
        ready_at = cycle;
      end
      begin
        @(apb_setup_event);
        access_at = apb_setup_cycle;
        wait_cycle(access_at + offset);
        sample_hold = 0;
      end
    join
    if (error || aborted)
      fail("racing PASSES write refused");
    mirror[0] = config_value(ALT_BLOCK, 0, 1);
    while (loaded_at.size() < blocks_pushed)
      @(posedge core_clk);
    last_beat_at = loaded_at[blocks_pushed - 1];

    // A write that completed before the last beat applies to this block, one
    // that began well after the received FFT start applies to the next.
    mode = EXPECT_EITHER;
    if (ready_at < last_beat_at)
      mode = EXPECT_ALT;
    else if (access_at > last_beat_at + FFT_START_MARGIN)
      mode = EXPECT_NORMAL;
    expect_queue[expect_queue.size() - 1].mode = mode;
    note($sformatf("race: write from cycle %0d to %0d, last sample at %0d", access_at, ready_at, last_beat_at));
    wait_all_done();
  endtask

  task automatic test_config();
    max_cycles = 90000;
    load_case("race");
    if (!case_has_alt) begin
      fail("race case has no alternative");
      return;
    end
    power_up();
    push_weights(0, 0);
    write_config(0, 0, 0);

    // Block 0 with scrambling through its phases, then block 1 with the
    // alternative pass count written at its first sample, then block 1
    // again with the original configuration
    push_block(0, EXPECT_NORMAL, 0);
    scramble_until_next(ALT_BLOCK, 1);
    scramble_until_next(ALT_BLOCK, 0);
    wait_all_done();

    // Writes racing the received FFT start
    for (int offset = 0; offset <= 36; offset += 6)
      race_block(offset);
    race_block(90);
  endtask

  // Core reset alone, at the minimum length, in mid traffic
  task automatic first_access_after_core_reset(input logic [31:0] taps);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    apb_access(1, TAPS_ADDR, taps, rdata, error, aborted);
    if (aborted)
      fail("first APB access after core_rst_n aborted");
    else if (!error)
      mirror[4] = taps;
    if (error)
      note("first APB access after core_rst_n refused");
    else
      note("first APB access after core_rst_n completed");
    reg_expect(TAPS_ADDR, mirror[4]);
  endtask

  task automatic check_after_core_reset(input logic [31:0] taps);
    first_access_after_core_reset(taps);
    for (int i = 0; i < 4; i++)
      reg_expect(12'(4*i), RESET_VALUE[i]);
    reg_expect(CONTROL_ADDR, 0);
    reg_expect(BLOCK_COUNT_ADDR, 0);
  endtask

  task automatic reset_recover(input int length, input int block);
    core_reset_assert();
    push_weights(0, 0);
    core_reset_release(length);
    check_after_core_reset(config_value(block, 4, 0));
    write_config(block, 0, 0);
  endtask

  task automatic test_core_reset();
    logic [31:0] rdata;
    bit error;
    bit aborted;
    max_cycles = 45000;
    load_case("onepass");
    power_up();

    // In a weight load
    push_weights(0, 0);
    write_config(0, 0, 0);
    while (weight_beats < 200)
      @(posedge core_clk);
    reset_recover(core_reset_cycles, 0);
    wait_weights_loaded(0);

    // In a block load
    push_block(0, EXPECT_NORMAL, 0);
    while (sample_beats < 60)
      @(posedge core_clk);
    reset_recover(core_reset_cycles, 0);
    wait_weights_loaded(0);

    // In a received FFT, with its butterfly pipeline full
    push_block(0, EXPECT_NORMAL, 0);
    while (loaded_at.size() < 1)
      @(posedge core_clk);
    repeat (300) @(posedge core_clk);
    reset_recover(core_reset_cycles, 0);
    wait_weights_loaded(0);

    // In a block's processing, with an APB access under way
    push_block(0, EXPECT_NORMAL, 0);
    push_block(1, EXPECT_NORMAL, 0);
    while (loaded_at.size() < 1)
      @(posedge core_clk);
    repeat (1000) @(posedge core_clk);
    fork
      apb_access(1, TAPS_ADDR, mirror[4], rdata, error, aborted);
      begin
        @(apb_setup_event);
        @(posedge apb_clk);
        @(posedge apb_clk);
        reset_recover(core_reset_cycles, 0);
      end
    join
    wait_weights_loaded(0);

    // In symbol output, with the symbol FIFO full
    push_block(0, EXPECT_NORMAL, 0);
    push_block(1, EXPECT_NORMAL, 0);
    while (blocks_started < 1 || sink_beat < 40)
      @(posedge core_clk);
    symbol_hold = 1;
    repeat (300) @(posedge core_clk);
    reset_recover(core_reset_cycles, 0);
    symbol_hold = 0;
    wait_weights_loaded(0);

    // A longer reset with a write inside it
    core_reset_assert();
    fork
      begin
        repeat (5) @(posedge apb_clk);
        reg_write(PASSES_ADDR, 32'd2, 1);
      end
      core_reset_release(core_reset_cycles * 3);
    join
    reg_expect(PASSES_ADDR, RESET_VALUE[0]);
    mirror[0] = RESET_VALUE[0];

    // Swept over one APB write. Whether or not the write landed before the
    // reset, the register must read its reset value afterwards, since the
    // core side must not take the request again.
    for (int k = 0; k < 18; k++) begin
      fork
        apb_access(1, FB_SCALE3_ADDR, 32'(100 + k), rdata, error, aborted);
        begin
          @(apb_setup_event);
          repeat (4 * k) @(posedge core_clk);
          core_reset_assert();
          core_reset_release(core_reset_cycles);
        end
      join
      if (aborted)
        fail("APB write cut off by a core reset never completed");
      check_after_core_reset(config_value(0, 4, 0));
    end

    // Recovery
    load_weights(0, 0);
    write_config(0, 0, 0);
    for (int b = 0; b < case_blocks; b++)
      push_block(b, EXPECT_NORMAL, 0);
    wait_all_done();
    reg_expect(BLOCK_COUNT_ADDR, case_blocks);
  endtask

  // APB reset alone, swept over one access, with blocks running
  task automatic test_apb_reset();
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] previous;
    bit error;
    bit aborted;
    int steps;
    max_cycles = 40000;
    load_case("onepass");
    power_up();
    push_weights(0, 0);
    write_config(0, 0, 0);
    for (int i = 0; i < 9; i++)
      push_block(i % case_blocks, EXPECT_NORMAL, 0);

    // FB_SCALE3 and TAPS are not used by one-pass blocks, so an interrupted
    // write to them can land or not without changing any symbol.
    steps = $rtoi(6.0 * apb_period / core_period);
    for (int k = 0; k < steps; k++) begin
      previous = mirror[3];
      fork
        apb_access(k % 3 != 2, k % 3 == 1 ? TAPS_ADDR : FB_SCALE3_ADDR, 32'(1000 + k), rdata, error, aborted);
        begin
          @(apb_setup_event);
          #(k * core_period + 0.013);
          apb_reset_pulse();
        end
      join
      apb_access(1, FB_SCALE2_ADDR, 32'(2000 + k), rdata, error, aborted);
      if (aborted || error)
        fail($sformatf("first APB access after apb_rst_n: aborted %0d, apb_pslverr %0d", aborted, error));
      reg_expect(FB_SCALE2_ADDR, 32'(2000 + k));
      mirror[2] = 32'(2000 + k);
      reg_read(FB_SCALE3_ADDR, value, 0);
      if (k % 3 == 0 && value != previous && value != 32'(1000 + k))
        fail($sformatf("FB_SCALE3 reads %0d after an interrupted write of %0d over %0d", value, 1000 + k, previous));
      mirror[3] = value;
      reg_read(TAPS_ADDR, value, 0);
      mirror[4] = value;
      reg_expect(PASSES_ADDR, mirror[0]);
    end
    wait_all_done();
    reg_expect(BLOCK_COUNT_ADDR, 9);
  endtask

  // Both resets together at random points
  task automatic test_both_resets();
    max_cycles = 50000;
    load_case("onepass");
    power_up();
    for (int i = 0; i < 5; i++) begin
      push_weights(0, 0);
      write_config(0, 0, 0);
      for (int b = 0; b < case_blocks; b++)
        push_block(b, EXPECT_NORMAL, 0);
      if (i == 4)
        break;
      repeat ($urandom_range(6000, 50)) @(posedge core_clk);
      wait (!apb_busy);
      #(core_period * $urandom_range(90, 10) / 100.0);
      core_rst_n = 0;
      apb_rst_n = 0;
      flush_core_side();
      fork
        begin
          #(apb_reset_ns);
          apb_rst_n = 1;
        end
        begin
          #(core_reset_cycles * core_period);
          core_rst_n = 1;
        end
      join
      check_after_core_reset(config_value(0, 4, 0));
    end
    wait_all_done();
    reg_expect(BLOCK_COUNT_ADDR, case_blocks);
  endtask

  // Saturation, impulse and rounding-tie blocks with stalls
  task automatic run_case_with_stalls(input string name);
    load_case(name);
    push_weights(0, 25);
    for (int b = 0; b < case_blocks; b++)
      send_block(b, EXPECT_NORMAL, 0, 0);
    wait_all_done();
  endtask

  task automatic test_extreme();
    max_cycles = 80000;
    power_up();
    sample_gap_pct = 20;
    symbol_stall_pct = 40;
    run_case_with_stalls("extreme");
    run_case_with_stalls("impulse");

    // The sink takes under one symbol a cycle at 75% stalls, so the FIFO
    // fills and the last slice stalls with the predictor running.
    symbol_stall_pct = 75;
    run_case_with_stalls("ties");
    symbol_stall_pct = 0;
    reg_expect(BLOCK_COUNT_ADDR, 6);
  endtask

  // Main
  initial begin
    string plusarg;
    if ($value$plusargs("test=%s", plusarg))
      test_name = plusarg;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("apb_ns=%f", apb_period));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));

    core_reset_cycles = $rtoi(4.0 * apb_period / core_period);
    if (core_reset_cycles * core_period < 4.0 * apb_period)
      core_reset_cycles++;
    if (core_reset_cycles < 16)
      core_reset_cycles = 16;
    apb_reset_ns = 4.0 * (apb_period > core_period ? apb_period : core_period);

    $display("run %s: seed %0d, core_clk %0.3f ns, apb_clk %0.3f ns, core reset %0d cycles",
             test_name, seed, core_period, apb_period, core_reset_cycles);

    // Whole picoseconds per half period, so the period is exact
    core_high_ns = $rtoi(core_period * 500.0) / 1000.0;
    core_low_ns = $rtoi(core_period * 1000.0 + 0.5) / 1000.0 - core_high_ns;
    apb_high_ns = $rtoi(apb_period * 500.0) / 1000.0;
    apb_low_ns = $rtoi(apb_period * 1000.0 + 0.5) / 1000.0 - apb_high_ns;
    fork
      forever begin
        #(core_low_ns) core_clk = 1;
        #(core_high_ns) core_clk = 0;
      end
      begin
        #(apb_period * 0.37);
        forever begin
          apb_clk = 1;
          #(apb_high_ns) apb_clk = 0;
          #(apb_low_ns);
        end
      end
    join_none

    mirror_reset();
    case (test_name)
      "workload":    test_workload();
      "rotation":    test_rotation();
      "onepass":     test_onepass();
      "idle":        test_idle();
      "mixed":       test_mixed();
      "apb":         test_apb();
      "admission":   test_admission();
      "config":      test_config();
      "core_reset":  test_core_reset();
      "apb_reset":   test_apb_reset();
      "both_resets": test_both_resets();
      "extreme":     test_extreme();
      default:       fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
