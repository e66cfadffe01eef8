// Unit testbench of ws_ports with the four workspace macros. Random reads and
// writes from all four clients, one writer and one reader a cycle, on one or
// two lanes, are checked against a model of both sets. Requests are drawn so
// that no macro gets two requests in a cycle, as the schedule guarantees.
module ws_ports_tb;

localparam CYCLES = 20000;

reg clk = 1'b0;
always #5 clk = ~clk;

reg rst = 1'b1;

// client requests, index 0 sample load, 1 transform, 2 weighting, 3 slicer
reg [1:0] rd_en [0:3];
reg rd_set [0:3];
reg [7:0] rd_word0 [0:3];
reg [7:0] rd_word1 [0:3];
reg [1:0] wr_en [0:3];
reg wr_set [0:3];
reg [7:0] wr_word0 [0:3];
reg [7:0] wr_word1 [0:3];
reg [63:0] wr_data0 [0:3];
reg [63:0] wr_data1 [0:3];

wire [63:0] rd_data0;
wire [63:0] rd_data1;
wire [3:0] ram_ce;
wire [3:0] ram_we;
wire [27:0] ram_addr;
wire [255:0] ram_wdata;
wire [255:0] ram_rdata;

ws_ports u_ports (
  .clk_rd(clk),
  .clk_wr(clk),
  .rst(rst),
  .ld_wr_en(wr_en[0]),
  .ld_wr_set(wr_set[0]),
  .ld_wr_word0(wr_word0[0]),
  .ld_wr_word1(wr_word1[0]),
  .ld_wr_data0(wr_data0[0]),
  .ld_wr_data1(wr_data1[0]),
  .ft_rd_en(rd_en[1]),
  .ft_rd_set(rd_set[1]),
  .ft_rd_word0(rd_word0[1]),
  .ft_rd_word1(rd_word1[1]),
  .ft_wr_en(wr_en[1]),
  .ft_wr_set(wr_set[1]),
  .ft_wr_word0(wr_word0[1]),
  .ft_wr_word1(wr_word1[1]),
  .ft_wr_data0(wr_data0[1]),
  .ft_wr_data1(wr_data1[1]),
  .wg_rd_en(rd_en[2]),
  .wg_rd_set(rd_set[2]),
  .wg_rd_word0(rd_word0[2]),
  .wg_rd_word1(rd_word1[2]),
  .wg_wr_en(wr_en[2]),
  .wg_wr_set(wr_set[2]),
  .wg_wr_word0(wr_word0[2]),
  .wg_wr_word1(wr_word1[2]),
  .wg_wr_data0(wr_data0[2]),
  .wg_wr_data1(wr_data1[2]),
  .sl_rd_en(rd_en[3]),
  .sl_rd_set(rd_set[3]),
  .sl_rd_word0(rd_word0[3]),
  .sl_rd_word1(rd_word1[3]),
  .sl_wr_en(wr_en[3]),
  .sl_wr_set(wr_set[3]),
  .sl_wr_word0(wr_word0[3]),
  .sl_wr_word1(wr_word1[3]),
  .sl_wr_data0(wr_data0[3]),
  .sl_wr_data1(wr_data1[3]),
  .rd_data0(rd_data0),
  .rd_data1(rd_data1),
  .ram_ce(ram_ce),
  .ram_we(ram_we),
  .ram_addr(ram_addr),
  .ram_wdata(ram_wdata),
  .ram_rdata(ram_rdata)
);

genvar g;
generate
  for (g = 0; g < 4; g = g + 1) begin : g_ws
    ram_128x64 u_ws (
      .clk(clk),
      .ce(ram_ce[g]),
      .we(ram_we[g]),
      .addr(ram_addr[7*g+6:7*g]),
      .wdata(ram_wdata[64*g+63:64*g]),
      .rdata(ram_rdata[64*g+63:64*g])
    );
  end
endgenerate

function automatic integer macro_of(input integer set, input integer word);
  macro_of = 2 * set + (((word >> 0) ^ (word >> 2) ^ (word >> 4) ^ (word >> 6)) & 1);
endfunction

// model of both sets, indexed by set * 256 + word
reg [63:0] model [0:511];
reg [511:0] known;

// expected read data, two cycles deep
reg [1:0] expect_en [0:2];
reg [63:0] expect0 [0:2];
reg [63:0] expect1 [0:2];
reg [1:0] expect_known [0:2];

integer errors = 0;
integer reads = 0;
integer writes = 0;
integer cycle;
integer client;
integer reader;
integer writer;
integer set;
integer word0;
integer word1;
integer i;
reg [3:0] busy_now;
reg [3:0] busy_next;
reg [63:0] data0;
reg [63:0] data1;
reg [1:0] lanes;

task automatic clear_requests;
  for (i = 0; i < 4; i = i + 1) begin
    rd_en[i] = 2'b00;
    wr_en[i] = 2'b00;
    rd_set[i] = $random;
    rd_word0[i] = $random;
    rd_word1[i] = $random;
    wr_set[i] = $random;
    wr_word0[i] = $random;
    wr_word1[i] = $random;
    wr_data0[i] = {$random, $random};
    wr_data1[i] = {$random, $random};
  end
endtask

// two words of one set in different banks, neither on a busy macro
task automatic pick_words(input [3:0] busy, output integer pick_set, output integer pick_word0, output integer pick_word1, output integer ok);
  integer tries;
  begin
    ok = 0;
    for (tries = 0; tries < 50 && !ok; tries = tries + 1) begin
      pick_set = $urandom % 2;
      pick_word0 = $urandom % 256;
      pick_word1 = $urandom % 256;
      if (macro_of(pick_set, pick_word0) != macro_of(pick_set, pick_word1) &&
          !busy[macro_of(pick_set, pick_word0)] && !busy[macro_of(pick_set, pick_word1)])
        ok = 1;
    end
  end
endtask

initial begin
  integer ok;
  known = 512'd0;
  busy_now = 4'b0000;
  for (i = 0; i < 3; i = i + 1)
    expect_en[i] = 2'b00;
  clear_requests();
  repeat (4) @(negedge clk);
  rst = 1'b0;

  for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
    @(negedge clk);

    // read data of the request two cycles ago
    if (expect_en[1][0] && expect_known[1][0] && rd_data0 !== expect0[1]) begin
      errors = errors + 1;
      if (errors < 10)
        $display("ERROR cycle %0d lane 0: got %016x want %016x", cycle, rd_data0, expect0[1]);
    end
    if (expect_en[1][1] && expect_known[1][1] && rd_data1 !== expect1[1]) begin
      errors = errors + 1;
      if (errors < 10)
        $display("ERROR cycle %0d lane 1: got %016x want %016x", cycle, rd_data1, expect1[1]);
    end
    expect_en[1] = expect_en[0];
    expect0[1] = expect0[0];
    expect1[1] = expect1[0];
    expect_known[1] = expect_known[0];
    expect_en[0] = 2'b00;

    clear_requests();
    busy_next = 4'b0000;

    // a read on macros that the last cycle's writes leave free
    reader = $urandom % 5;
    if (reader >= 1 && reader <= 3) begin
      pick_words(busy_now, set, word0, word1, ok);
      if (ok) begin
        lanes = 2'b01 + ($urandom % 3);
        rd_en[reader] = lanes;
        rd_set[reader] = set;
        rd_word0[reader] = word0;
        rd_word1[reader] = word1;
        expect_en[0] = lanes;
        expect0[0] = model[set * 256 + word0];
        expect1[0] = model[set * 256 + word1];
        expect_known[0] = {known[set * 256 + word1], known[set * 256 + word0]};
        reads = reads + 1;
      end
    end

    // A write reaches its macros next cycle, so it must avoid the macros
    // that next cycle's read will use; the model marks them busy.
    writer = $urandom % 5;
    if (writer <= 3) begin
      pick_words(4'b0000, set, word0, word1, ok);
      if (ok) begin
        lanes = 2'b01 + ($urandom % 3);
        data0 = {$random, $random};
        data1 = {$random, $random};
        wr_en[writer] = lanes;
        wr_set[writer] = set;
        wr_word0[writer] = word0;
        wr_word1[writer] = word1;
        wr_data0[writer] = data0;
        wr_data1[writer] = data1;
        if (lanes[0]) begin
          model[set * 256 + word0] = data0;
          known[set * 256 + word0] = 1'b1;
          busy_next[macro_of(set, word0)] = 1'b1;
        end
        if (lanes[1]) begin
          model[set * 256 + word1] = data1;
          known[set * 256 + word1] = 1'b1;
          busy_next[macro_of(set, word1)] = 1'b1;
        end
        writes = writes + 1;
      end
    end
    busy_now = busy_next;
  end

  $display("%0d reads, %0d writes, %0d errors", reads, writes, errors);
  if (errors != 0)
    $fatal(1, "FAIL: %0d errors", errors);
  $display("PASS");
  $finish;
end

endmodule
