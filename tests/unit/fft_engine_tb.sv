// Unit testbench of the transform on the workspace: fft_engine, ws_ports and
// the four workspace macros. Each case is loaded into set A through the
// sample-load port, transformed, and every stage's result is compared with
// the model, word by word at the engine's write port and as a whole image at
// the macro pins. The result in set B is then read back through the
// weighting's read port. Cases come from +cases=DIR (transform vectors).
module fft_engine_tb;

localparam CASES = 16;
localparam TIMEOUT = 100000;

reg clk = 1'b0;
always #5 clk = ~clk;

reg rst = 1'b1;
reg start = 1'b0;
reg inverse = 1'b0;

// sample-load and weighting ports, driven by the testbench
reg [1:0] ld_wr_en = 2'b00;
reg ld_wr_set = 1'b0;
reg [7:0] ld_wr_word0 = 8'd0;
reg [7:0] ld_wr_word1 = 8'd0;
reg [63:0] ld_wr_data0 = 64'd0;
reg [63:0] ld_wr_data1 = 64'd0;
reg [1:0] wg_rd_en = 2'b00;
reg wg_rd_set = 1'b0;
reg [7:0] wg_rd_word0 = 8'd0;
reg [7:0] wg_rd_word1 = 8'd0;

wire done;
wire [1:0] ft_rd_en;
wire ft_rd_set;
wire [7:0] ft_rd_word0;
wire [7:0] ft_rd_word1;
wire [1:0] ft_wr_en;
wire ft_wr_set;
wire [7:0] ft_wr_word0;
wire [7:0] ft_wr_word1;
wire [63:0] ft_wr_data0;
wire [63:0] ft_wr_data1;
wire [63:0] rd_data0;
wire [63:0] rd_data1;
wire [3:0] ram_ce;
wire [3:0] ram_we;
wire [27:0] ram_addr;
wire [255:0] ram_wdata;
wire [255:0] ram_rdata;

fft_engine u_fft (
  .clk(clk),
  .rst(rst),
  .start(start),
  .inverse(inverse),
  .done(done),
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

ws_ports u_ports (
  .clk_rd(clk),
  .clk_wr(clk),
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
  .wg_wr_en(2'b00),
  .wg_wr_set(1'b0),
  .wg_wr_word0(8'd0),
  .wg_wr_word1(8'd0),
  .wg_wr_data0(64'd0),
  .wg_wr_data1(64'd0),
  .sl_rd_en(2'b00),
  .sl_rd_set(1'b0),
  .sl_rd_word0(8'd0),
  .sl_rd_word1(8'd0),
  .sl_wr_en(2'b00),
  .sl_wr_set(1'b0),
  .sl_wr_word0(8'd0),
  .sl_wr_word1(8'd0),
  .sl_wr_data0(64'd0),
  .sl_wr_data1(64'd0),
  .rd_data0(rd_data0),
  .rd_data1(rd_data1),
  .ram_ce(ram_ce),
  .ram_we(ram_we),
  .ram_addr(ram_addr),
  .ram_wdata(ram_wdata),
  .ram_rdata(ram_rdata)
);

ram_128x64 u_ws0 (
  .clk(clk),
  .ce(ram_ce[0]),
  .we(ram_we[0]),
  .addr(ram_addr[6:0]),
  .wdata(ram_wdata[63:0]),
  .rdata(ram_rdata[63:0])
);

ram_128x64 u_ws1 (
  .clk(clk),
  .ce(ram_ce[1]),
  .we(ram_we[1]),
  .addr(ram_addr[13:7]),
  .wdata(ram_wdata[127:64]),
  .rdata(ram_rdata[127:64])
);

ram_128x64 u_ws2 (
  .clk(clk),
  .ce(ram_ce[2]),
  .we(ram_we[2]),
  .addr(ram_addr[20:14]),
  .wdata(ram_wdata[191:128]),
  .rdata(ram_rdata[191:128])
);

ram_128x64 u_ws3 (
  .clk(clk),
  .ce(ram_ce[3]),
  .we(ram_we[3]),
  .addr(ram_addr[27:21]),
  .wdata(ram_wdata[255:192]),
  .rdata(ram_rdata[255:192])
);

// vectors
reg [63:0] direction [0:CASES-1];
reg [63:0] input_words [0:CASES*256-1];
reg [63:0] stage1_words [0:CASES*256-1];
reg [63:0] stage2_words [0:CASES*256-1];
reg [63:0] stage3_words [0:CASES*256-1];
reg [63:0] stage4_words [0:CASES*256-1];
reg [63:0] stage5_words [0:CASES*256-1];

function automatic [63:0] expected(input integer stage, input integer vector, input integer word);
  integer index;
  begin
    index = vector * 256 + word;
    case (stage)
      1: expected = stage1_words[index];
      2: expected = stage2_words[index];
      3: expected = stage3_words[index];
      4: expected = stage4_words[index];
      default: expected = stage5_words[index];
    endcase
  end
endfunction

function automatic integer macro_of(input integer set, input integer word);
  macro_of = 2 * set + (((word >> 0) ^ (word >> 2) ^ (word >> 4) ^ (word >> 6)) & 1);
endfunction

integer errors = 0;
integer cycle = 0;
integer vector = 0;

always @(posedge clk)
  cycle <= cycle + 1;

// write port check
integer write_cycles = 0;
integer stage_of_write;
reg [255:0] written;

task automatic check_write(input integer lane, input [7:0] word, input [63:0] data);
  reg [63:0] want;
  begin
    want = expected(stage_of_write, vector, word);
    if (data !== want) begin
      errors = errors + 1;
      if (errors < 20)
        $display("ERROR case %0d stage %0d word %0d lane %0d: got %016x want %016x", vector, stage_of_write, word, lane, data, want);
    end
    if (written[word]) begin
      errors = errors + 1;
      $display("ERROR case %0d stage %0d word %0d written twice", vector, stage_of_write, word);
    end
    written[word] = 1'b1;
  end
endtask

always @(posedge clk) begin
  if (!rst) begin
    if (start) begin
      write_cycles = 0;
      written = 256'd0;
    end
    if (ft_wr_en != 2'b00) begin
      stage_of_write = write_cycles / 128 + 1;
      if (ft_wr_en != 2'b11 || ft_wr_set !== stage_of_write[0]) begin
        errors = errors + 1;
        $display("ERROR case %0d stage %0d: write enables %b set %b", vector, stage_of_write, ft_wr_en, ft_wr_set);
      end
      check_write(0, ft_wr_word0, ft_wr_data0);
      check_write(1, ft_wr_word1, ft_wr_data1);
      write_cycles = write_cycles + 1;
      if (write_cycles % 128 == 0) begin
        if (written != {256{1'b1}}) begin
          errors = errors + 1;
          $display("ERROR case %0d stage %0d: not every word written", vector, stage_of_write);
        end
        written = 256'd0;
      end
    end
  end
end

// images of both sets, taken at the macro pins
reg [63:0] image [0:3][0:127];

always @(posedge clk) begin : b_image
  integer m;
  for (m = 0; m < 4; m = m + 1)
    if (ram_ce[m] && ram_we[m])
      image[m][ram_addr[7*m +: 7]] <= ram_wdata[64*m +: 64];
end

integer image_errors [1:5];

task automatic check_image(input integer stage);
  integer set;
  integer word;
  integer bad;
  reg [63:0] got;
  begin
    set = stage % 2;
    bad = 0;
    for (word = 0; word < 256; word = word + 1) begin
      got = image[macro_of(set, word)][word >> 1];
      if (got !== expected(stage, vector, word))
        bad = bad + 1;
    end
    if (bad != 0) begin
      errors = errors + 1;
      $display("ERROR case %0d: image after stage %0d has %0d wrong words", vector, stage, bad);
    end
    image_errors[stage] = image_errors[stage] + bad;
  end
endtask

// read bursts and turnaround
integer burst_start;
integer burst_length;
integer bursts;
integer last_read;
integer turnaround_max = 0;
integer turnaround_min = 1000;
reg reading_before = 1'b0;

always @(posedge clk) begin
  if (!rst) begin
    reading_before <= ft_rd_en[0];
    if (start)
      bursts = 0;
    if (ft_rd_en[0] && !reading_before) begin
      burst_start = cycle;
      if (bursts > 0) begin
        // the previous stage's image is complete when the next stage reads
        check_image(bursts);
        if (cycle - last_read > turnaround_max)
          turnaround_max = cycle - last_read;
        if (cycle - last_read < turnaround_min)
          turnaround_min = cycle - last_read;
      end
    end
    if (!ft_rd_en[0] && reading_before) begin
      burst_length = cycle - burst_start;
      last_read = cycle - 1;
      bursts = bursts + 1;
      if (burst_length != 128) begin
        errors = errors + 1;
        $display("ERROR case %0d: stage %0d read for %0d cycles", vector, bursts, burst_length);
      end
    end
  end
end

// Multiplier operands may change only on the edge that loads them.
wire [371:0] operands = {u_fft.u_butterfly.operand, u_fft.u_butterfly.operand_copy_inverted,
                         u_fft.u_twiddle0.c, u_fft.u_twiddle0.c_copy_inverted, u_fft.u_twiddle0.d, u_fft.u_twiddle0.d_negated_inverted,
                         u_fft.u_twiddle1.c, u_fft.u_twiddle1.c_copy_inverted, u_fft.u_twiddle1.d, u_fft.u_twiddle1.d_negated_inverted,
                         u_fft.u_twiddle2.c, u_fft.u_twiddle2.c_copy_inverted, u_fft.u_twiddle2.d, u_fft.u_twiddle2.d_negated_inverted};
reg [371:0] operands_before;
reg load_before = 1'b0;
integer operand_loads = 0;

always @(posedge clk) begin
  operands_before <= operands;
  load_before <= u_fft.load_operand;
  if (u_fft.load_operand)
    operand_loads = operand_loads + 1;
  if (!rst && !load_before && operands !== operands_before) begin
    errors = errors + 1;
    $display("ERROR cycle %0d: multiplier operands changed without a load", cycle);
  end
end

// sequence
integer i;
integer start_cycle;
integer done_cycle;
integer latency_max = 0;
integer readback_errors = 0;
reg [1023:0] cases_dir;

task automatic load_set_a;
  integer pair;
  begin
    for (pair = 0; pair < 128; pair = pair + 1) begin
      @(negedge clk);
      ld_wr_en = 2'b11;
      ld_wr_set = 1'b0;
      ld_wr_word0 = 2 * pair;
      ld_wr_word1 = 2 * pair + 1;
      ld_wr_data0 = input_words[vector * 256 + 2 * pair];
      ld_wr_data1 = input_words[vector * 256 + 2 * pair + 1];
    end
    @(negedge clk);
    ld_wr_en = 2'b00;
  end
endtask

task automatic read_back_set_b;
  integer pair;
  reg [63:0] want0;
  reg [63:0] want1;
  begin
    for (pair = 0; pair < 130; pair = pair + 1) begin
      @(negedge clk);
      if (pair >= 2) begin
        want0 = expected(5, vector, 2 * (pair - 2));
        want1 = expected(5, vector, 2 * (pair - 2) + 1);
        if (rd_data0 !== want0 || rd_data1 !== want1) begin
          errors = errors + 1;
          readback_errors = readback_errors + 1;
          if (readback_errors < 10)
            $display("ERROR case %0d readback words %0d, %0d: got %016x %016x", vector, 2 * (pair - 2), 2 * (pair - 2) + 1, rd_data0, rd_data1);
        end
      end
      if (pair < 128) begin
        wg_rd_en = 2'b11;
        wg_rd_set = 1'b1;
        wg_rd_word0 = 2 * pair;
        wg_rd_word1 = 2 * pair + 1;
      end else begin
        wg_rd_en = 2'b00;
      end
    end
  end
endtask

initial begin
  if (!$value$plusargs("cases=%s", cases_dir))
    cases_dir = "tests/cases/transform";
  $readmemh({cases_dir, "/dir.hex"}, direction);
  $readmemh({cases_dir, "/in.hex"}, input_words);
  $readmemh({cases_dir, "/stage1.hex"}, stage1_words);
  $readmemh({cases_dir, "/stage2.hex"}, stage2_words);
  $readmemh({cases_dir, "/stage3.hex"}, stage3_words);
  $readmemh({cases_dir, "/stage4.hex"}, stage4_words);
  $readmemh({cases_dir, "/stage5.hex"}, stage5_words);
  for (i = 1; i <= 5; i = i + 1)
    image_errors[i] = 0;

  repeat (4) @(negedge clk);
  rst = 1'b0;
  repeat (3) @(negedge clk);

  for (vector = 0; vector < CASES; vector = vector + 1) begin
    load_set_a();
    repeat (vector % 4) @(negedge clk);
    inverse = direction[vector][0];
    start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    while (!done)
      @(negedge clk);
    done_cycle = cycle;
    if (done_cycle - start_cycle > latency_max)
      latency_max = done_cycle - start_cycle;
    // the last write reaches its macro on the edge after done
    @(negedge clk);
    check_image(5);
    read_back_set_b();
    $display("case %0d %s: %0d cycles start to done, errors so far %0d", vector, inverse ? "inverse" : "forward", done_cycle - start_cycle, errors);
    repeat (3) @(negedge clk);
  end

  for (i = 1; i <= 5; i = i + 1)
    $display("stage %0d: %0d wrong words in the images of %0d cases", i, image_errors[i], CASES);
  $display("turnaround %0d to %0d cycles, start to done at most %0d cycles, %0d operand loads", turnaround_min, turnaround_max, latency_max, operand_loads);
  if (operand_loads != CASES * 512) begin
    errors = errors + 1;
    $display("ERROR %0d operand loads, want %0d", operand_loads, CASES * 512);
  end
  if (turnaround_max > 12 || latency_max > 700) begin
    errors = errors + 1;
    $display("ERROR turnaround or transform time over its limit");
  end
  if (errors != 0)
    $fatal(1, "FAIL: %0d errors", errors);
  $display("PASS");
  $finish;
end

initial begin
  #(TIMEOUT * 10);
  $fatal(1, "FAIL: timeout");
end

endmodule
