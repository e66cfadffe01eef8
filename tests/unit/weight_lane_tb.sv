// Lane vectors of the weighting model through one weight_lane
`timescale 1ns/1ps

module weight_lane_tb;

  localparam int MAX_ENTRIES = 8192;

  logic clk = 0;
  logic rst = 1;
  logic in_valid = 0;
  logic in_first = 0;
  logic [15:0] in_scale = '0;
  logic [31:0] in_f = '0;
  logic [31:0] in_b = '0;
  logic [31:0] in_y = '0;
  logic [31:0] in_d = '0;
  wire out_valid;
  wire [31:0] out_z;

  weight_lane dut (
    .clk(clk),
    .clk_fb(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_scale(in_scale),
    .in_f(in_f),
    .in_b(in_b),
    .in_y(in_y),
    .in_d(in_d),
    .out_valid(out_valid),
    .out_z(out_z)
  );

  always #5 clk = ~clk;

  int entries;
  int outputs;
  int errors;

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

  logic [31:0] in_words [];
  logic [31:0] out_words [];

  always @(posedge clk) begin
    if (out_valid) begin
      if (outputs >= entries) begin
        $display("ERROR unexpected output %08h", out_z);
        errors++;
      end else if (out_z !== out_words[outputs]) begin
        if (errors < 20) $display("ERROR entry %0d: Z %08h, expected %08h", outputs, out_z, out_words[outputs]);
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
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases/weighting";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    in_words = new[MAX_ENTRIES*6];
    out_words = new[MAX_ENTRIES];
    in_count = read_words({folder, "/wgt_in.hex"}, in_words);
    out_count = read_words({folder, "/wgt_out.hex"}, out_words);
    entries = out_count;
    if (in_count != 6 * out_count || entries == 0) $fatal(1, "vector files disagree: %0d input words, %0d outputs", in_count, out_count);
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
        in_scale = $urandom();
        in_f = $urandom();
        in_b = $urandom();
        in_y = $urandom();
        in_d = $urandom();
        @(negedge clk);
      end
      in_valid = 1;
      in_first = in_words[6*i][0];
      in_scale = in_words[6*i+1][15:0];
      in_f = in_words[6*i+2];
      in_b = in_words[6*i+3];
      in_y = in_words[6*i+4];
      in_d = in_words[6*i+5];
      @(negedge clk);
    end
    in_valid = 0;
    repeat (20) @(negedge clk);

    if (outputs != entries) begin
      $display("ERROR %0d outputs for %0d entries", outputs, entries);
      errors++;
    end
    if (errors != 0) $fatal(1, "weight_lane: %0d mismatches in %0d entries", errors, entries);
    $display("weight_lane: %0d entries match", entries);
    $finish;
  end

endmodule
