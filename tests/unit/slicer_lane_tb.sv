// Lane vectors of the slicer model through one slicer_lane
`timescale 1ns/1ps

module slicer_lane_tb;

  localparam int MAX_ENTRIES = 8192;

  logic clk = 0;
  logic rst = 1;
  logic in_valid = 0;
  logic in_first = 0;
  logic [1:0] in_modulation = '0;
  logic in_guard = 0;
  logic in_odd = 0;
  logic [15:0] in_tap1 = '0;
  logic [15:0] in_tap2 = '0;
  logic [31:0] in_z = '0;
  logic [15:0] in_e1 = '0;
  logic [15:0] in_e2 = '0;
  wire out_valid;
  wire [31:0] out_u;
  wire [31:0] out_d;
  wire [15:0] out_e;

  slicer_lane dut (
    .clk(clk),
    .clk_pred(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_modulation(in_modulation),
    .in_guard(in_guard),
    .in_odd(in_odd),
    .in_tap1(in_tap1),
    .in_tap2(in_tap2),
    .in_z(in_z),
    .in_e1(in_e1),
    .in_e2(in_e2),
    .out_valid(out_valid),
    .out_u(out_u),
    .out_d(out_d),
    .out_e(out_e)
  );

  always #5 clk = ~clk;

  int entries;
  int outputs;
  int errors;
  logic [31:0] in_words [];
  logic [31:0] out_words [];

  // Hex vectors, one word a line, after a comment line
  function automatic int read_words(string path, ref logic [31:0] words []);
    int fd;
    int count;
    string line;
    logic [31:0] value;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    count = 0;
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h", value) == 1) begin
        words[count] = value;
        count++;
      end
    end
    $fclose(fd);
    return count;
  endfunction

  always @(posedge clk) begin
    if (out_valid) begin
      if (outputs >= entries) begin
        $display("ERROR unexpected output");
        errors++;
      end else if (out_u !== out_words[3*outputs] || out_d !== out_words[3*outputs+1] || {16'd0, out_e} !== out_words[3*outputs+2]) begin
        if (errors < 20) $display("ERROR entry %0d: u %08h d %08h e %04h, expected %08h %08h %04h", outputs, out_u, out_d, out_e,
                                out_words[3*outputs], out_words[3*outputs+1], out_words[3*outputs+2][15:0]);
        errors++;
      end
      outputs++;
    end
  end

  initial begin
    string folder;
    int in_count;
    int out_count;
    int seed;
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases/slicer";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    in_words = new[MAX_ENTRIES*6];
    out_words = new[MAX_ENTRIES*3];
    in_count = read_words({folder, "/slc_in.hex"}, in_words);
    out_count = read_words({folder, "/slc_out.hex"}, out_words);
    entries = out_count / 3;
    if (in_count != 6 * entries || out_count != 3 * entries || entries == 0)
      $fatal(1, "vector files disagree: %0d input words, %0d output words", in_count, out_count);
    errors = 0;
    outputs = 0;
    void'($urandom(seed));

    repeat (4) @(negedge clk);
    rst = 0;
    @(negedge clk);

    // Back-to-back entries, with short idle gaps and one long one
    for (int i = 0; i < entries; i++) begin
      int gap;
      gap = ($urandom_range(7) == 0) ? $urandom_range(4, 1) : 0;
      if (i == entries / 2) gap = 50;
      repeat (gap) begin
        in_valid = 0;
        in_first = $urandom();
        in_modulation = $urandom();
        in_guard = $urandom();
        in_odd = $urandom();
        in_tap1 = $urandom();
        in_tap2 = $urandom();
        in_z = $urandom();
        in_e1 = $urandom();
        in_e2 = $urandom();
        @(negedge clk);
      end
      in_valid = 1;
      in_first = in_words[6*i][0];
      in_modulation = in_words[6*i][2:1];
      in_guard = in_words[6*i][3];
      in_odd = in_words[6*i][4];
      in_tap1 = in_words[6*i+1][15:0];
      in_tap2 = in_words[6*i+2][15:0];
      in_z = in_words[6*i+3];
      in_e1 = in_words[6*i+4][15:0];
      in_e2 = in_words[6*i+5][15:0];
      @(negedge clk);
    end
    in_valid = 0;
    repeat (20) @(negedge clk);

    if (outputs != entries) begin
      $display("ERROR %0d outputs for %0d entries", outputs, entries);
      errors++;
    end
    if (errors != 0) $fatal(1, "slicer_lane: %0d mismatches in %0d entries", errors, entries);
    $display("slicer_lane: %0d entries match", entries);
    $finish;
  end

endmodule
