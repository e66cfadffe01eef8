// Memory-based 512-point transform: four radix-4 stages and one radix-2
// stage, each reading one workspace set and writing the other in place. A
// radix-4 stage reads the four words of two neighbouring butterflies over two
// cycles, folds the first two into partial sums as they arrive, and
// completes both butterflies when the other two arrive. Their outputs are
// paired into words again and written in the order the words were read, so
// the write address is the read address nine cycles later (four in the
// radix-2 stage).
module fft_engine (
  input clk,
  input rst,
  input start,
  input inverse,
  output reg done,
  output reg [1:0] ft_rd_en,
  output reg ft_rd_set,
  output reg [7:0] ft_rd_word0,
  output reg [7:0] ft_rd_word1,
  output reg [1:0] ft_wr_en,
  output reg ft_wr_set,
  output reg [7:0] ft_wr_word0,
  output reg [7:0] ft_wr_word1,
  output [63:0] ft_wr_data0,
  output [63:0] ft_wr_data1,
  input [63:0] rd_data0,
  input [63:0] rd_data1
);

// Words of a stage at a count: two a cycle, four for a butterfly pair in
// stages 1 to 4 (stage digit 0 and 1, then 2 and 3), two neighbours in stage 5.
function automatic [15:0] stage_words(input [2:0] stage_number, input [6:0] count);
  reg [5:0] pair;
  reg [1:0] digit0;
  reg [1:0] digit1;
  begin
    pair = count[6:1];
    digit0 = {count[0], 1'b0};
    digit1 = {count[0], 1'b1};
    case (stage_number)
      3'd1: stage_words = {digit1, pair, digit0, pair};
      3'd2: stage_words = {pair[5:4], digit1, pair[3:0], pair[5:4], digit0, pair[3:0]};
      3'd3: stage_words = {pair[5:2], digit1, pair[1:0], pair[5:2], digit0, pair[1:0]};
      3'd4: stage_words = {pair, digit1, pair, digit0};
      default: stage_words = {count, 1'b1, count, 1'b0};
    endcase
  end
endfunction

// stage sequencing
reg [2:0] stage;
reg radix2;
reg reading;
reg [6:0] read_count;
reg [6:0] write_count;
reg write_last;

// The butterfly copies the stage 5 flag from both registers, so the inverted
// one must stay apart from the flag in synthesis.
reg radix2_inverted;

wire stage_end = ft_wr_en[0] & write_last;

always @(posedge clk) begin
  if (rst) begin
    stage <= 3'd0;
    radix2 <= 1'b0;
    radix2_inverted <= 1'b1;
    reading <= 1'b0;
    read_count <= 7'd0;
    done <= 1'b0;
  end else begin
    done <= 1'b0;
    if (start) begin
      stage <= 3'd1;
      radix2 <= 1'b0;
      radix2_inverted <= 1'b1;
      reading <= 1'b1;
      read_count <= 7'd0;
    end else if (stage_end) begin
      if (radix2) begin
        stage <= 3'd0;
        radix2 <= 1'b0;
        radix2_inverted <= 1'b1;
        done <= 1'b1;
      end else begin
        stage <= stage + 3'd1;
        radix2 <= stage == 3'd4;
        radix2_inverted <= stage != 3'd4;
        reading <= 1'b1;
      end
    end else if (reading) begin
      read_count <= read_count + 7'd1;
      if (read_count == 7'd127)
        reading <= 1'b0;
    end
  end
end

// The direction is taken at start, so that its wide fan-out starts at a
// local register rather than at the sequencer.
reg transform_inverse;

always @(posedge clk) begin
  if (start)
    transform_inverse <= inverse;
end

// read requests
reg read_phase;

always @(posedge clk) begin
  if (rst)
    ft_rd_en <= 2'b00;
  else
    ft_rd_en <= {2{reading}};
end

always @(posedge clk) begin
  if (reading) begin
    {ft_rd_word1, ft_rd_word0} <= stage_words(stage, read_count);
    ft_rd_set <= ~stage[0];
    read_phase <= read_count[0];
  end
end

// read data, two cycles after the request
reg [2:1] read_valid;
reg [2:1] read_phase_delayed;

always @(posedge clk) begin
  if (rst)
    read_valid <= 2'b00;
  else
    read_valid <= {read_valid[1], ft_rd_en[0]};
end

always @(posedge clk) begin
  read_phase_delayed <= {read_phase_delayed[1], read_phase};
end

wire first_start = read_valid[2] & ~read_phase_delayed[2] & ~radix2;
wire pair_start = read_valid[2] & read_phase_delayed[2] & ~radix2;
wire radix2_start = read_valid[2] & radix2;

// pair pipeline, bit n is set n cycles after the pair's first read
reg [10:4] pair_token;
reg radix2_token;

always @(posedge clk) begin
  if (rst) begin
    pair_token <= 7'd0;
    radix2_token <= 1'b0;
  end else begin
    pair_token <= {pair_token[9:4], pair_start};
    radix2_token <= radix2_start;
  end
end

wire first_write = pair_token[9];
wire second_write = pair_token[10];

// twiddles
function automatic [6:0] angle_base(input [2:0] stage_number, input [6:0] butterfly);
  case (stage_number)
    3'd1: angle_base = butterfly;
    3'd2: angle_base = {butterfly[4:0], 2'b00};
    3'd3: angle_base = {butterfly[2:0], 4'b0000};
    default: angle_base = {butterfly[0], 6'b000000};
  endcase
endfunction

reg [5:0] pair_count;

always @(posedge clk) begin
  if (start)
    pair_count <= 6'd0;
  else if (pair_start)
    pair_count <= pair_count + 6'd1;
end

wire [6:0] base_even = angle_base(stage, {pair_count, 1'b0});
wire [6:0] base_odd = angle_base(stage, {pair_count, 1'b1});
wire [8:0] triple_even = {2'b00, base_even} + {1'b0, base_even, 1'b0};
wire [8:0] triple_odd = {2'b00, base_odd} + {1'b0, base_odd, 1'b0};

// first group: W^e1 of b, W^e1 of b + 1, W^e2 of b
// second group: W^e2 of b + 1, W^e3 of b, W^e3 of b + 1
wire group2_index = pair_start;
wire [8:0] angle0 = group2_index ? {1'b0, base_odd, 1'b0} : {2'b00, base_even};
wire [8:0] angle1 = group2_index ? triple_even : {2'b00, base_odd};
wire [8:0] angle2 = group2_index ? triple_odd : {1'b0, base_even, 1'b0};

wire load_index = first_start | pair_start;
wire load_lookup = pair_start | pair_token[4];
wire load_operand = pair_token[4] | pair_token[5];

wire [44:0] twiddle_c;
wire [44:0] twiddle_c_copy;
wire [44:0] twiddle_d;
wire [44:0] twiddle_d_negated;

twiddle_gen u_twiddle0 (
  .clk(clk),
  .inverse(transform_inverse),
  .load_index(load_index),
  .angle(angle0),
  .load_lookup(load_lookup),
  .load_value(load_operand),
  .c(twiddle_c[14:0]),
  .c_copy(twiddle_c_copy[14:0]),
  .d(twiddle_d[14:0]),
  .d_negated(twiddle_d_negated[14:0])
);

twiddle_gen u_twiddle1 (
  .clk(clk),
  .inverse(transform_inverse),
  .load_index(load_index),
  .angle(angle1),
  .load_lookup(load_lookup),
  .load_value(load_operand),
  .c(twiddle_c[29:15]),
  .c_copy(twiddle_c_copy[29:15]),
  .d(twiddle_d[29:15]),
  .d_negated(twiddle_d_negated[29:15])
);

twiddle_gen u_twiddle2 (
  .clk(clk),
  .inverse(transform_inverse),
  .load_index(load_index),
  .angle(angle2),
  .load_lookup(load_lookup),
  .load_value(load_operand),
  .c(twiddle_c[44:30]),
  .c_copy(twiddle_c_copy[44:30]),
  .d(twiddle_d[44:30]),
  .d_negated(twiddle_d_negated[44:30])
);

// butterflies
wire [95:0] butterfly_out;
wire [63:0] direct_out;
wire [127:0] pair_out;

fft_butterfly u_butterfly (
  .clk(clk),
  .inverse(transform_inverse),
  .radix2(radix2),
  .radix2_inverted(radix2_inverted),
  .load_first(first_start),
  .load_sum(pair_start | radix2_start),
  .in0(rd_data0),
  .in1(rd_data1),
  .load_group1(pair_token[4]),
  .load_group2(pair_token[5]),
  .c(twiddle_c),
  .c_copy(twiddle_c_copy),
  .d(twiddle_d),
  .d_negated(twiddle_d_negated),
  .load_partial(pair_token[5] | pair_token[6]),
  .load_reduce(pair_token[6] | pair_token[7]),
  .load_sum_product(pair_token[7] | pair_token[8]),
  .load_round(pair_token[8] | pair_token[9]),
  .load_direct(pair_token[5]),
  .load_direct_late(pair_token[7]),
  .load_pair(radix2_token),
  .out(butterfly_out),
  .direct_out(direct_out),
  .pair_out(pair_out)
);

// write pairing
reg [31:0] hold_output2;

always @(posedge clk) begin
  if (first_write)
    hold_output2 <= butterfly_out[95:64];
end

// Write data comes from registers, so the write register in the workspace
// ports sees no more than this mux and its own client mux.
assign ft_wr_data0 = first_write ? direct_out :
                     second_write ? {butterfly_out[31:0], hold_output2} :
                     pair_out[63:0];
assign ft_wr_data1 = first_write ? butterfly_out[63:0] :
                     second_write ? {butterfly_out[95:64], butterfly_out[63:32]} :
                     pair_out[127:64];

// write requests
wire write_next = pair_token[8] | pair_token[9] | radix2_token;

always @(posedge clk) begin
  if (rst)
    ft_wr_en <= 2'b00;
  else
    ft_wr_en <= {2{write_next}};
end

always @(posedge clk) begin
  if (start)
    write_count <= 7'd0;
  else if (write_next)
    write_count <= write_count + 7'd1;
end

always @(posedge clk) begin
  if (write_next) begin
    {ft_wr_word1, ft_wr_word0} <= stage_words(stage, write_count);
    ft_wr_set <= stage[0];
    write_last <= write_count == 7'd127;
  end
end

endmodule
