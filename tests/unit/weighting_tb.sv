// Weighting unit in a harness of workspace, u_rx and u_wt stand-ins
`timescale 1ns/1ps

module weighting_tb;

  parameter int LANES = 1;
  localparam int PHASE_LIMIT = 512 / LANES + 16;

  logic clk = 0;
  logic rst = 1;

  always #5 clk = ~clk;

  // Clock gates, enables latched while the clock is low, forced on in reset
  logic ctl_enable = 0;
  logic fb_enable = 0;
  logic ctl_latch;
  logic fb_latch;

  always_latch begin
    if (!clk) begin
      ctl_latch = ctl_enable | rst;
      fb_latch = fb_enable | rst;
    end
  end

  wire clk_ctl = clk & ctl_latch;
  wire clk_fb = clk & fb_latch;
  wire [LANES-1:0] clk_lane = {LANES{clk_ctl}};

  // Unit
  logic start = 0;
  logic first_pass = 0;
  logic [15:0] fb_scale = '0;
  wire done;
  wire [1:0] wg_rd_en;
  wire wg_rd_set;
  wire [7:0] wg_rd_word0;
  wire [7:0] wg_rd_word1;
  wire [1:0] wg_wr_en;
  wire wg_wr_set;
  wire [7:0] wg_wr_word0;
  wire [7:0] wg_wr_word1;
  wire [63:0] wg_wr_data0;
  wire [63:0] wg_wr_data1;
  logic [63:0] rd_data0;
  logic [63:0] rd_data1;
  wire rx_ce;
  wire rx_we;
  wire [7:0] rx_addr;
  wire [63:0] rx_wdata;
  logic [63:0] rx_rdata;
  wire wt_ce;
  wire [7:0] wt_addr;
  logic [127:0] wt_rdata;

  weighting #(.LANES(LANES)) dut (
    .clk_ctl(clk_ctl),
    .clk_lane(clk_lane),
    .clk_fb(clk_fb),
    .rst(rst),
    .start(start),
    .first_pass(first_pass),
    .fb_scale(fb_scale),
    .done(done),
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
    .wt_ce(wt_ce),
    .wt_addr(wt_addr),
    .wt_rdata(wt_rdata)
  );

  // Memories
  logic [63:0] set_a [256];
  logic [63:0] set_b [256];
  logic [63:0] rx_mem [256];
  logic [127:0] wt_mem [256];

  // Workspace: data two cycles after the read request, write one cycle
  // after the write request, old data on a read of a word being written
  logic [63:0] macro_data0;
  logic [63:0] macro_data1;
  logic [1:0] write_en;
  logic write_set;
  logic [7:0] write_word0;
  logic [63:0] write_data0;

  always @(posedge clk) begin
    macro_data0 <= wg_rd_en[0] ? (wg_rd_set ? set_b[wg_rd_word0] : set_a[wg_rd_word0]) : {$urandom(), $urandom()};
    macro_data1 <= wg_rd_en[1] ? (wg_rd_set ? set_b[wg_rd_word1] : set_a[wg_rd_word1]) : {$urandom(), $urandom()};
    rd_data0 <= macro_data0;
    rd_data1 <= macro_data1;
    if (write_en[0]) begin
      if (write_set) set_b[write_word0] <= write_data0;
      else set_a[write_word0] <= write_data0;
    end
    write_en <= rst ? 2'b00 : wg_wr_en;
    write_set <= wg_wr_set;
    write_word0 <= wg_wr_word0;
    write_data0 <= wg_wr_data0;
  end

  // u_rx and u_wt: synchronous read, rd_out held while ce is low
  always @(posedge clk) begin
    if (rx_ce) begin
      if (rx_we) rx_mem[rx_addr] <= rx_wdata;
      rx_rdata <= rx_mem[rx_addr];
    end
    if (wt_ce) wt_rdata <= wt_mem[wt_addr];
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

  function automatic longint s16(logic [15:0] v);
    return longint'(signed'(v));
  endfunction

  function automatic logic [31:0] weigh(logic [31:0] f, logic [31:0] b, logic [31:0] y, logic [31:0] d,
                                        logic [15:0] scale, bit first);
    longint a_i;
    longint a_q;
    longint c_i;
    longint c_q;
    longint bs_i;
    longint bs_q;
    longint z_i;
    longint z_q;
    a_i = s16(f[15:0]) * s16(y[15:0]) - s16(f[31:16]) * s16(y[31:16]);
    a_q = s16(f[15:0]) * s16(y[31:16]) + s16(f[31:16]) * s16(y[15:0]);
    c_i = 0;
    c_q = 0;
    if (!first) begin
      bs_i = sat(rnd(longint'(scale) * s16(b[15:0]), 14), 16);
      bs_q = sat(rnd(longint'(scale) * s16(b[31:16]), 14), 16);
      c_i = bs_i * s16(d[15:0]) - bs_q * s16(d[31:16]);
      c_q = bs_i * s16(d[31:16]) + bs_q * s16(d[15:0]);
    end
    z_i = sat(rnd(a_i - c_i, 11), 16);
    z_q = sat(rnd(a_q - c_q, 11), 16);
    return {z_q[15:0], z_i[15:0]};
  endfunction

  function automatic int position(int k);
    logic [8:0] n;
    n = k;
    return {n[1:0], n[3:2], n[5:4], n[7:6], n[8]};
  endfunction

  function automatic logic [31:0] point(logic [63:0] word, int half);
    return half ? word[63:32] : word[31:0];
  endfunction

  function automatic logic [15:0] random16();
    case ($urandom_range(7))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'($urandom_range(255)) - 16'd128;
      default: return 16'($urandom());
    endcase
  endfunction

  // Monitor
  int errors = 0;
  int cycle = 0;
  bit active = 0;
  bit pass_first;
  int start_cycle;
  int last_write_cycle;
  int read_count;
  int write_count;
  int wt_count;
  int rx_read_count;
  int rx_write_count;
  int done_count;
  int phase_cycles;
  logic [31:0] expected_z [512];
  logic [31:0] received [512];

  task automatic fail(string message);
    if (errors < 20) $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      if (start) begin
        active = 1;
        start_cycle = cycle;
        read_count = 0;
        write_count = 0;
        wt_count = 0;
        rx_read_count = 0;
        rx_write_count = 0;
      end

      if (wg_rd_en != 2'b00) begin
        if (!active || start) fail("workspace read outside the phase");
        else if (wg_rd_en != (LANES == 2 ? 2'b11 : 2'b01)) fail($sformatf("read enables %b", wg_rd_en));
        else if (wg_rd_set != 1'b1) fail("read from set A");
        else if (read_count * LANES >= 512) fail("read past the last bin");
        else begin
          if (wg_rd_word0 != position(read_count * LANES) >> 1)
            fail($sformatf("read %0d of word %0d, expected %0d", read_count, wg_rd_word0, position(read_count * LANES) >> 1));
          if (LANES == 2 && wg_rd_word1 != position(read_count * LANES + 1) >> 1)
            fail($sformatf("second read of word %0d, expected %0d", wg_rd_word1, position(read_count * LANES + 1) >> 1));
          read_count++;
        end
      end

      if (wt_ce) begin
        if (!active) fail("u_wt read outside the phase");
        else if (wt_addr != wt_count) fail($sformatf("u_wt read of word %0d, expected %0d", wt_addr, wt_count));
        wt_count++;
      end

      if (rx_ce && rx_we) begin
        if (!active || !pass_first) fail("u_rx write outside pass 1");
        else if (rx_addr != rx_write_count) fail($sformatf("u_rx write of word %0d, expected %0d", rx_addr, rx_write_count));
        else if (rx_wdata !== {point(set_b[position(2 * rx_addr + 1) >> 1], position(2 * rx_addr + 1) & 1),
                               point(set_b[position(2 * rx_addr) >> 1], position(2 * rx_addr) & 1)})
          fail($sformatf("u_rx word %0d holds the wrong Y pair", rx_addr));
        rx_write_count++;
      end else if (rx_ce) begin
        if (!active || pass_first) fail("u_rx read outside passes 2 and 3");
        else if (rx_addr != rx_read_count) fail($sformatf("u_rx read of word %0d, expected %0d", rx_addr, rx_read_count));
        rx_read_count++;
      end

      if (wg_wr_en != 2'b00) begin
        if (!active) fail("workspace write outside the phase");
        else if (wg_wr_en != 2'b01) fail($sformatf("write enables %b", wg_wr_en));
        else if (wg_wr_set != 1'b0) fail("write to set B");
        else if (wg_wr_word0 != write_count) fail($sformatf("write of word %0d, expected %0d", wg_wr_word0, write_count));
        else if (wg_wr_data0 !== {expected_z[2 * write_count + 1], expected_z[2 * write_count]})
          fail($sformatf("word %0d: Z %016h, expected %016h", write_count, wg_wr_data0,
                         {expected_z[2 * write_count + 1], expected_z[2 * write_count]}));
        write_count++;
        last_write_cycle = cycle;
      end

      if (done) begin
        done_count++;
        if (!active) fail("done outside the phase");
        phase_cycles = cycle - start_cycle;
        if (phase_cycles > PHASE_LIMIT) fail($sformatf("phase took %0d cycles, limit %0d", phase_cycles, PHASE_LIMIT));
        if (read_count != 512 / LANES) fail($sformatf("%0d workspace reads", read_count));
        if (write_count != 256) fail($sformatf("%0d workspace writes", write_count));
        if (wt_count != 256) fail($sformatf("%0d u_wt reads", wt_count));
        if (pass_first && rx_write_count != 256) fail($sformatf("%0d u_rx writes", rx_write_count));
        if (!pass_first && rx_read_count != 256) fail($sformatf("%0d u_rx reads", rx_read_count));
        if (last_write_cycle >= cycle) fail("done before the cycle after the last write");
        active = 0;
      end
    end
  end

  // One phase: fill set B and the weights, compute Z, run, wait for done
  task automatic run_pass(bit first, logic [15:0] scale, int gap);
    logic [31:0] f;
    logic [31:0] b;
    logic [31:0] y;
    logic [31:0] d;
    int p;
    for (int w = 0; w < 256; w++) begin
      set_b[w] = {random16(), random16(), random16(), random16()};
      set_a[w] = {$urandom(), $urandom()};
    end
    for (int k = 0; k < 512; k++) begin
      p = position(k);
      f = wt_mem[k >> 1][64 * (k & 1) +: 32];
      b = wt_mem[k >> 1][64 * (k & 1) + 32 +: 32];
      d = point(set_b[p >> 1], p & 1);
      y = first ? d : point(rx_mem[k >> 1], k & 1);
      expected_z[k] = weigh(f, b, y, d, scale, first);
    end
    pass_first = first;
    done_count = 0;

    // Inputs change on the falling edge, away from the unit's clock edges
    repeat (gap) @(negedge clk);
    start = 1;
    first_pass = first;
    fb_scale = scale;
    ctl_enable = 1;
    fb_enable = !first;
    @(negedge clk);
    start = 0;
    first_pass = $urandom();
    for (int wait_cycles = 0; !done; wait_cycles++) begin
      if (wait_cycles > 2 * PHASE_LIMIT) $fatal(1, "no done after %0d cycles", wait_cycles);
      @(negedge clk);
    end

    // The gates close one cycle after done, as a registered enable would
    @(negedge clk);
    ctl_enable = 0;
    fb_enable = 0;
    if (done_count != 1) fail($sformatf("%0d done pulses", done_count));
    $display("weighting LANES=%0d pass %s scale %0d: %0d cycles start to done (limit %0d)",
             LANES, first ? "1" : "2/3", scale, phase_cycles, PHASE_LIMIT);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int w = 0; w < 256; w++) begin
      wt_mem[w] = {random16(), random16(), random16(), random16(), random16(), random16(), random16(), random16()};
      rx_mem[w] = {$urandom(), $urandom()};
    end

    repeat (4) @(negedge clk);
    rst = 0;
    repeat (2) @(negedge clk);

    // A three-pass block, then a two-pass block started at once
    run_pass(1, 16'($urandom()), 3);
    run_pass(0, 16'd16384, 20);
    run_pass(0, 16'($urandom_range(16384)), 0);
    run_pass(1, 16'd0, 0);
    run_pass(0, 16'd0, 7);
    repeat (10) @(negedge clk);

    if (errors != 0) $fatal(1, "weighting LANES=%0d: %0d errors", LANES, errors);
    $display("weighting LANES=%0d: pass", LANES);
    $finish;
  end

endmodule
