// Symbol port. The slicer writes one or two symbols a cycle into a 32-symbol
// FIFO, and the port register takes them out two at a time. A flag per symbol
// pair marks the pair that holds the block's last symbol, which becomes
// symbols_last. The slicer sees the free space and never overfills the FIFO.

module stream_out (
  input         clk,
  input         rst,

  input         sym_valid,
  input  [1:0]  sym_count,
  input  [63:0] sym_data,
  input         sym_last,
  output [6:0]  fifo_free,

  output        symbols_valid,
  input         symbols_ready,
  output        symbols_last,
  output [63:0] symbols_data,

  output        block_done,
  output        busy,
  output        last_queued
);

  wire [63:0] pair_data [0:15];
  reg  [15:0] last_pair;
  reg  [4:0]  write_pointer;
  reg  [3:0]  read_pair;
  reg  [5:0]  count;

  reg         out_valid;
  reg         out_last;
  reg  [63:0] out_data;

  // Writes
  // Storage is 16 symbol pairs. Each half has one shared input mux, and a
  // pair of symbols that starts on an odd position spans two slots.
  wire        write_two = sym_valid & sym_count[1];
  wire        write_odd = write_pointer[0];
  wire [3:0]  write_slot = write_pointer[4:1];
  wire [3:0]  next_slot = write_slot + 4'd1;
  wire [3:0]  last_position = (write_two & write_odd) ? next_slot : write_slot;
  wire [31:0] low_input = write_odd ? sym_data[63:32] : sym_data[31:0];
  wire [31:0] high_input = write_odd ? sym_data[31:0] : sym_data[63:32];

  genvar slot;
  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : g_slot
      wire low_write = (sym_valid & ~write_odd & (write_slot == slot))
                       | (write_two & write_odd & (next_slot == slot));
      wire high_write = sym_valid & (write_odd | sym_count[1]) & (write_slot == slot);

      reg [31:0] low;
      reg [31:0] high;

      always @(posedge clk) begin
        if (low_write) begin
          low <= low_input;
        end
        if (high_write) begin
          high <= high_input;
        end
      end

      assign pair_data[slot] = {high, low};
    end
  endgenerate

  // Reads
  wire pop = (count >= 6'd2) & (~out_valid | symbols_ready);
  wire [5:0] added = sym_valid ? {4'd0, sym_count} : 6'd0;
  wire [5:0] removed = pop ? 6'd2 : 6'd0;

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 5'd0;
      read_pair <= 4'd0;
      count <= 6'd0;
      last_pair <= 16'd0;
    end else begin
      count <= count + added - removed;
      if (sym_valid) begin
        write_pointer <= write_pointer + {3'd0, sym_count};
      end
      if (pop) begin
        read_pair <= read_pair + 4'd1;
        last_pair[read_pair] <= 1'b0;
      end
      if (sym_valid & sym_last) begin
        last_pair[last_position] <= 1'b1;
      end
    end
  end

  // Port register
  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else if (pop) begin
      out_valid <= 1'b1;
      out_last <= last_pair[read_pair];
    end else if (symbols_ready) begin
      out_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      out_data <= pair_data[read_pair];
    end
  end

  assign symbols_valid = out_valid & ~rst;
  assign symbols_last = out_last;
  assign symbols_data = out_data;

  assign fifo_free = 7'd32 - {1'b0, count};
  assign block_done = symbols_valid & symbols_ready & out_last;
  assign busy = out_valid | (count != 6'd0);
  assign last_queued = (last_pair != 16'd0) | (out_valid & out_last);

endmodule
