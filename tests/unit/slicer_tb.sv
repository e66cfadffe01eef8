// Slicer unit in a harness of workspace and u_err stand-ins and a symbol FIFO
`timescale 1ns/1ps

module slicer_tb;

  parameter int LANES = 1;
  localparam int FIFO_DEPTH = 32;

  logic clk = 0;
  logic rst = 1;

  always #5 clk = ~clk;

  // Clock gates, enables latched while the clock is low, forced on in reset
  logic ctl_enable = 0;
  logic pred_enable = 0;
  logic ctl_latch;
  logic pred_latch;

  always_latch begin
    if (!clk) begin
      ctl_latch = ctl_enable | rst;
      pred_latch = pred_enable | rst;
    end
  end

  wire clk_ctl = clk & ctl_latch;
  wire clk_pred = clk & pred_latch;
  wire [LANES-1:0] clk_lane = {LANES{clk_ctl}};

  // Unit
  logic start = 0;
  logic first_pass = 0;
  logic last_pass = 0;
  logic [1:0] modulation = '0;
  logic [15:0] tap1 = '0;
  logic [15:0] tap2 = '0;
  wire done;
  wire [1:0] sl_rd_en;
  wire sl_rd_set;
  wire [7:0] sl_rd_word0;
  wire [7:0] sl_rd_word1;
  wire [1:0] sl_wr_en;
  wire sl_wr_set;
  wire [7:0] sl_wr_word0;
  wire [7:0] sl_wr_word1;
  wire [63:0] sl_wr_data0;
  wire [63:0] sl_wr_data1;
  logic [63:0] rd_data0;
  logic [63:0] rd_data1;
  wire err_ren;
  wire [6:0] err_raddr;
  logic [63:0] err_rdata;
  wire err_wen;
  wire [6:0] err_waddr;
  wire [63:0] err_wdata;
  wire sym_valid;
  wire [1:0] sym_count;
  wire [63:0] sym_data;
  wire sym_last;
  logic [6:0] fifo_free;

  slicer #(.LANES(LANES)) dut (
    .clk_ctl(clk_ctl),
    .clk_lane(clk_lane),
    .clk_pred(clk_pred),
    .rst(rst),
    .start(start),
    .first_pass(first_pass),
    .last_pass(last_pass),
    .modulation(modulation),
    .tap1(tap1),
    .tap2(tap2),
    .done(done),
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

  // Memories
  logic [63:0] set_a [256];
  logic [63:0] set_b [256];
  logic [63:0] err_mem [128];

  // Workspace: data two cycles after the read request, write one cycle
  // after the write request
  logic [63:0] macro_data0;
  logic [63:0] macro_data1;
  logic [1:0] write_en;
  logic write_set;
  logic [7:0] write_word0;
  logic [63:0] write_data0;

  always @(posedge clk) begin
    macro_data0 <= sl_rd_en[0] ? (sl_rd_set ? set_b[sl_rd_word0] : set_a[sl_rd_word0]) : {$urandom(), $urandom()};
    macro_data1 <= sl_rd_en[1] ? (sl_rd_set ? set_b[sl_rd_word1] : set_a[sl_rd_word1]) : {$urandom(), $urandom()};
    rd_data0 <= macro_data0;
    rd_data1 <= macro_data1;
    if (write_en[0]) begin
      if (write_set) set_b[write_word0] <= write_data0;
      else set_a[write_word0] <= write_data0;
    end
    write_en <= rst ? 2'b00 : sl_wr_en;
    write_set <= sl_wr_set;
    write_word0 <= sl_wr_word0;
    write_data0 <= sl_wr_data0;
  end

  // u_err: 1R1W, read data the cycle after, old data on a write to the same word
  always @(posedge clk) begin
    if (err_ren) err_rdata <= err_mem[err_raddr];
    if (err_wen) err_mem[err_waddr] <= err_wdata;
  end

  // Symbol FIFO: fifo_free counts the symbols taken up to the last edge.
  // With +lag it reaches the slicer one cycle later still.
  int fifo_count = 0;
  bit fifo_ready = 1;
  bit fifo_blocked = 0;
  bit fifo_lag = 0;
  logic [6:0] free_now;
  logic [6:0] free_late;

  always_comb begin
    free_now = 7'(FIFO_DEPTH - fifo_count);
  end

  always @(posedge clk) begin
    free_late <= free_now;
  end

  always_comb begin
    fifo_free = fifo_blocked ? 7'd0 : (fifo_lag ? free_late : free_now);
  end

  // Reference arithmetic
  function automatic longint rnd(longint x, int shift);
    return (x + (longint'(1) <<< (shift - 1)) - (x < 0 ? 1 : 0)) >>> shift;
  endfunction

  function automatic longint sat(longint x, int width);
    longint high;
    high = (longint'(1) <<< (width - 1)) - 1;
    if (x > high) return high;
    if (x < -high - 1) return -high - 1;
    return x;
  endfunction

  function automatic longint level(longint u, int modulation_code);
    if (modulation_code == 1) return u < 0 ? -11585 : 11585;
    if (u >= 10362) return 15543;
    if (u >= 0) return 5181;
    if (u >= -10362) return -5181;
    return -15543;
  endfunction

  function automatic int position(int n);
    logic [8:0] v;
    v = n;
    return {v[1:0], v[3:2], v[5:4], v[7:6], v[8]};
  endfunction

  logic [31:0] expected_u [512];
  logic [31:0] expected_d [512];
  logic [15:0] expected_e [512];
  logic [15:0] previous_e [512];

  task automatic slice(int n, bit first, int modulation_code, logic [15:0] c1, logic [15:0] c2);
    int p;
    logic [31:0] z;
    longint zs [2];
    longint q [2];
    longint u [2];
    longint d [2];
    longint e [2];
    logic [15:0] e1;
    logic [15:0] e2;
    bit bpsk;
    p = position(n);
    z = p & 1 ? set_b[p >> 1][63:32] : set_b[p >> 1][31:0];
    e1 = previous_e[(n + 511) % 512];
    e2 = previous_e[(n + 510) % 512];
    bpsk = n < 64 || modulation_code == 0;
    for (int c = 0; c < 2; c++) begin
      zs[c] = sat(longint'(signed'(z[16 * c +: 16])) * 64, 16);
      q[c] = first ? 0 : rnd(longint'(signed'(c1)) * longint'(signed'(e1[8 * c +: 8]))
                           + longint'(signed'(c2)) * longint'(signed'(e2[8 * c +: 8])), 8);
      u[c] = sat(zs[c] - q[c], 16);
    end
    for (int c = 0; c < 2; c++) begin
      if (bpsk) d[c] = ((n & 1) == c) ? (u[c] < 0 ? -16384 : 16384) : 0;
      else d[c] = level(u[c], modulation_code);
      e[c] = sat(rnd(zs[c] - d[c], 6), 8);
    end
    expected_u[n] = {u[1][15:0], u[0][15:0]};
    expected_d[n] = {d[1][15:0], d[0][15:0]};
    expected_e[n] = {e[1][7:0], e[0][7:0]};
  endtask

  function automatic logic [15:0] random_z();
    case ($urandom_range(9))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'($urandom());
      default: return 16'($urandom_range(1200)) - 16'd600;
    endcase
  endfunction

  // Monitor
  int errors = 0;
  int cycle = 0;
  bit active = 0;
  bit pass_first;
  bit pass_last;
  bit check_length;
  int start_cycle;
  int first_symbol;
  int read_count;
  int write_count;
  int err_read_count;
  int err_write_count;
  int symbol_count;
  int done_count;
  int phase_cycles;
  int last_output_cycle;
  int err_order [$];
  bit err_written [128];

  task automatic fail(string message);
    if (errors < 20) $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk) begin
    int pushed;
    cycle++;
    if (!rst) begin
      if (start) begin
        active = 1;
        start_cycle = cycle;
        read_count = 0;
        write_count = 0;
        err_read_count = 0;
        err_write_count = 0;
        symbol_count = 0;
        for (int w = 0; w < 128; w++) err_written[w] = 0;
      end

      if (sl_rd_en != 2'b00) begin
        int n;
        n = first_symbol + read_count * LANES;
        if (!active || start) fail("workspace read outside the phase");
        else if (sl_rd_en != (LANES == 2 ? 2'b11 : 2'b01)) fail($sformatf("read enables %b", sl_rd_en));
        else if (sl_rd_set != 1'b1) fail("read from set A");
        else if (n >= 512) fail("read past the last sample");
        else begin
          if (sl_rd_word0 != position(n) >> 1)
            fail($sformatf("read of word %0d for n = %0d, expected %0d", sl_rd_word0, n, position(n) >> 1));
          if (LANES == 2 && sl_rd_word1 != position(n + 1) >> 1)
            fail($sformatf("second read of word %0d, expected %0d", sl_rd_word1, position(n + 1) >> 1));
          read_count++;
        end
      end

      if (err_ren) begin
        if (!active || pass_first) fail("u_err read in pass 1 or outside the phase");
        else if (err_read_count >= err_order.size()) fail("u_err read past the last word");
        else if (err_raddr != err_order[err_read_count])
          fail($sformatf("u_err read %0d of word %0d, expected %0d", err_read_count, err_raddr, err_order[err_read_count]));
        else if (err_written[err_raddr]) fail($sformatf("u_err word %0d read after it was overwritten", err_raddr));
        err_read_count++;
      end

      if (err_wen) begin
        if (!active || pass_last) fail("u_err write in the last pass or outside the phase");
        else if (err_waddr != err_write_count) fail($sformatf("u_err write of word %0d, expected %0d", err_waddr, err_write_count));
        else if (err_wdata !== {expected_e[4 * err_waddr + 3], expected_e[4 * err_waddr + 2],
                                expected_e[4 * err_waddr + 1], expected_e[4 * err_waddr]})
          fail($sformatf("u_err word %0d: %016h, expected %016h", err_waddr, err_wdata,
                         {expected_e[4 * err_waddr + 3], expected_e[4 * err_waddr + 2],
                          expected_e[4 * err_waddr + 1], expected_e[4 * err_waddr]}));
        err_written[err_waddr] = 1;
        err_write_count++;
        last_output_cycle = cycle;
      end

      if (sl_wr_en != 2'b00) begin
        if (!active || pass_last) fail("workspace write in the last pass or outside the phase");
        else if (sl_wr_en != 2'b01) fail($sformatf("write enables %b", sl_wr_en));
        else if (sl_wr_set != 1'b0) fail("write to set B");
        else if (sl_wr_word0 != write_count) fail($sformatf("write of word %0d, expected %0d", sl_wr_word0, write_count));
        else if (sl_wr_data0 !== {expected_d[2 * write_count + 1], expected_d[2 * write_count]})
          fail($sformatf("word %0d: d %016h, expected %016h", write_count, sl_wr_data0,
                         {expected_d[2 * write_count + 1], expected_d[2 * write_count]}));
        write_count++;
        last_output_cycle = cycle;
      end

      // Symbols into the FIFO, and the demapper side takes up to two
      pushed = 0;
      if (sym_valid) begin
        int n;
        n = 64 + symbol_count;
        if (!active || !pass_last) fail("symbol outside the last pass");
        else if (sym_count != LANES) fail($sformatf("sym_count %0d", sym_count));
        else if (fifo_count + LANES > FIFO_DEPTH) fail("symbol FIFO overflow");
        else if (n + LANES > 512) fail("symbol past the last position");
        else begin
          if (sym_data[31:0] !== expected_u[n]) fail($sformatf("symbol %0d: %08h, expected %08h", n, sym_data[31:0], expected_u[n]));
          if (LANES == 2 && sym_data[63:32] !== expected_u[n + 1])
            fail($sformatf("symbol %0d: %08h, expected %08h", n + 1, sym_data[63:32], expected_u[n + 1]));
          if (sym_last != (n + LANES == 512)) fail($sformatf("sym_last %b at symbol %0d", sym_last, n));
        end
        symbol_count += LANES;
        pushed = LANES;
        last_output_cycle = cycle;
      end
      fifo_count <= fifo_count + pushed - (fifo_ready ? (fifo_count < 2 ? fifo_count : 2) : 0);

      if (done) begin
        done_count++;
        if (!active) fail("done outside the phase");
        phase_cycles = cycle - start_cycle;
        if (check_length && phase_cycles > (pass_last ? 448 : 512) / LANES + 12)
          fail($sformatf("phase took %0d cycles", phase_cycles));
        if (read_count * LANES != 512 - first_symbol) fail($sformatf("%0d workspace reads", read_count));
        if (err_read_count != err_order.size()) fail($sformatf("%0d u_err reads, expected %0d", err_read_count, err_order.size()));
        if (!pass_last && write_count != 256) fail($sformatf("%0d workspace writes", write_count));
        if (!pass_last && err_write_count != 128) fail($sformatf("%0d u_err writes", err_write_count));
        if (pass_last && symbol_count != 448) fail($sformatf("%0d symbols", symbol_count));
        if (last_output_cycle >= cycle) fail("done before the cycle after the last write or symbol");
        active = 0;
      end
    end
  end

  // One phase: fill set B, work out the expected results, run to done
  task automatic run_pass(bit first, bit last, int modulation_code, int stall, int gap);
    logic [15:0] c1;
    logic [15:0] c2;
    c1 = $urandom_range(3) == 0 ? 16'h8000 : 16'($urandom());
    c2 = $urandom_range(3) == 0 ? 16'h7fff : 16'($urandom());
    for (int w = 0; w < 256; w++) begin
      set_b[w] = {random_z(), random_z(), random_z(), random_z()};
      set_a[w] = {$urandom(), $urandom()};
    end
    for (int w = 0; w < 128; w++) begin
      for (int s = 0; s < 4; s++) previous_e[4 * w + s] = err_mem[w][16 * s +: 16];
    end
    for (int n = 0; n < 512; n++) slice(n, first, modulation_code, c1, c2);
    first_symbol = last ? 64 : 0;
    err_order.delete();
    if (!first) begin
      if (!last) err_order.push_back(127);
      for (int w = last ? 15 : 0; w < 128; w++) err_order.push_back(w);
    end
    pass_first = first;
    pass_last = last;
    check_length = stall == 0;
    done_count = 0;

    // Inputs change on the falling edge, away from the unit's clock edges
    repeat (gap) @(negedge clk);
    start = 1;
    first_pass = first;
    last_pass = last;
    modulation = modulation_code;
    tap1 = c1;
    tap2 = c2;
    ctl_enable = 1;
    pred_enable = !first;
    @(negedge clk);
    start = 0;
    first_pass = $urandom();
    last_pass = $urandom();
    modulation = $urandom();
    for (int wait_cycles = 0; !done; wait_cycles++) begin
      if (wait_cycles > 20000) $fatal(1, "no done after %0d cycles", wait_cycles);
      // Stall patterns: the demapper stops for a while at the start, then
      // takes beats at random, and once fifo_free is held at zero
      if (stall != 0) begin
        fifo_ready = wait_cycles > 150 && $urandom_range(stall) == 0;
        fifo_blocked = wait_cycles > 300 && wait_cycles < 340;
      end
      @(negedge clk);
    end
    fifo_ready = 1;
    fifo_blocked = 0;

    // The gates close one cycle after done, as a registered enable would
    @(negedge clk);
    ctl_enable = 0;
    pred_enable = 0;
    if (done_count != 1) fail($sformatf("%0d done pulses", done_count));
    $display("slicer LANES=%0d first %0d last %0d modulation %0d stall %0d: %0d cycles start to done",
             LANES, first, last, modulation_code, stall, phase_cycles);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($test$plusargs("lag")) fifo_lag = 1;
    void'($urandom(seed));
    for (int w = 0; w < 128; w++) err_mem[w] = {$urandom(), $urandom()};

    repeat (4) @(negedge clk);
    rst = 0;
    repeat (2) @(negedge clk);

    // Three-pass blocks, the last slice with and without stalls, a one-pass block
    run_pass(1, 0, 1, 0, 3);
    run_pass(0, 0, 2, 0, 0);
    run_pass(0, 1, 2, 0, 11);
    run_pass(1, 0, 0, 0, 0);
    run_pass(0, 0, 0, 0, 5);
    run_pass(0, 1, 0, 1, 0);
    run_pass(1, 1, 1, 3, 2);
    run_pass(1, 1, 2, 0, 0);
    run_pass(0, 1, 1, 2, 4);
    repeat (10) @(negedge clk);

    if (errors != 0) $fatal(1, "slicer LANES=%0d: %0d errors", LANES, errors);
    $display("slicer LANES=%0d: pass", LANES);
    $finish;
  end

endmodule
