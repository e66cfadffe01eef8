// Workspace ports: the four clients' word requests to the four workspace
// macros. Reads go from the clients' address registers through an AND-OR
// bank mux straight to the macros, and the data is taken into the read
// capture register one cycle later, lane order kept. Writes are taken into a
// two-lane write register and reach the macro one cycle after the request.
// The schedule never puts two requests on one macro, nor two writers, in a
// cycle, which the assertions at the end check in every simulation.
module ws_ports (
  input clk_rd,
  input clk_wr,
  input rst,

  input [1:0] ld_wr_en,
  input ld_wr_set,
  input [7:0] ld_wr_word0,
  input [7:0] ld_wr_word1,
  input [63:0] ld_wr_data0,
  input [63:0] ld_wr_data1,

  input [1:0] ft_rd_en,
  input ft_rd_set,
  input [7:0] ft_rd_word0,
  input [7:0] ft_rd_word1,
  input [1:0] ft_wr_en,
  input ft_wr_set,
  input [7:0] ft_wr_word0,
  input [7:0] ft_wr_word1,
  input [63:0] ft_wr_data0,
  input [63:0] ft_wr_data1,

  input [1:0] wg_rd_en,
  input wg_rd_set,
  input [7:0] wg_rd_word0,
  input [7:0] wg_rd_word1,
  input [1:0] wg_wr_en,
  input wg_wr_set,
  input [7:0] wg_wr_word0,
  input [7:0] wg_wr_word1,
  input [63:0] wg_wr_data0,
  input [63:0] wg_wr_data1,

  input [1:0] sl_rd_en,
  input sl_rd_set,
  input [7:0] sl_rd_word0,
  input [7:0] sl_rd_word1,
  input [1:0] sl_wr_en,
  input sl_wr_set,
  input [7:0] sl_wr_word0,
  input [7:0] sl_wr_word1,
  input [63:0] sl_wr_data0,
  input [63:0] sl_wr_data1,

  output reg [63:0] rd_data0,
  output reg [63:0] rd_data1,

  output [3:0] ram_ce,
  output [3:0] ram_we,
  output [27:0] ram_addr,
  output [255:0] ram_wdata,
  input [255:0] ram_rdata
);

// One-hot macro of a word of a set: set A is macros 0 and 1, set B 2 and 3.
function automatic [3:0] macro_select(input enable, input set, input [7:0] word);
  reg bank;
  begin
    bank = word[0] ^ word[2] ^ word[4] ^ word[6];
    macro_select = enable ? 4'b0001 << {set, bank} : 4'b0000;
  end
endfunction

// read lanes, lane 2i + j is lane j of a client
wire [5:0] read_en = {sl_rd_en, wg_rd_en, ft_rd_en};
wire [5:0] read_set = {{2{sl_rd_set}}, {2{wg_rd_set}}, {2{ft_rd_set}}};
wire [47:0] read_word = {sl_rd_word1, sl_rd_word0, wg_rd_word1, wg_rd_word0, ft_rd_word1, ft_rd_word0};

wire [3:0] read_hit [0:5];

genvar lane;
generate
  for (lane = 0; lane < 6; lane = lane + 1) begin : g_read_lane
    assign read_hit[lane] = macro_select(read_en[lane], read_set[lane], read_word[8*lane+7:8*lane]);
  end
endgenerate

// read bank mux
reg [3:0] read_request;
reg [6:0] read_address [0:3];
reg [3:0] lane0_macro;
reg [3:0] lane1_macro;

always @(*) begin : b_read_mux
  integer i;
  integer m;
  read_request = 4'b0000;
  lane0_macro = 4'b0000;
  lane1_macro = 4'b0000;
  for (m = 0; m < 4; m = m + 1)
    read_address[m] = 7'd0;
  for (i = 0; i < 6; i = i + 1) begin
    read_request = read_request | read_hit[i];
    for (m = 0; m < 4; m = m + 1)
      read_address[m] = read_address[m] | ({7{read_hit[i][m]}} & read_word[8*i+7 -: 7]);
  end
  for (i = 0; i < 3; i = i + 1) begin
    lane0_macro = lane0_macro | read_hit[2*i];
    lane1_macro = lane1_macro | read_hit[2*i+1];
  end
end

// write client mux, one writer at a time
wire [3:0] writer0 = {sl_wr_en[0], wg_wr_en[0], ft_wr_en[0], ld_wr_en[0]};
wire [3:0] writer1 = {sl_wr_en[1], wg_wr_en[1], ft_wr_en[1], ld_wr_en[1]};

wire [3:0] write0_macro = macro_select(ld_wr_en[0], ld_wr_set, ld_wr_word0)
                        | macro_select(ft_wr_en[0], ft_wr_set, ft_wr_word0)
                        | macro_select(wg_wr_en[0], wg_wr_set, wg_wr_word0)
                        | macro_select(sl_wr_en[0], sl_wr_set, sl_wr_word0);
wire [3:0] write1_macro = macro_select(ld_wr_en[1], ld_wr_set, ld_wr_word1)
                        | macro_select(ft_wr_en[1], ft_wr_set, ft_wr_word1)
                        | macro_select(wg_wr_en[1], wg_wr_set, wg_wr_word1)
                        | macro_select(sl_wr_en[1], sl_wr_set, sl_wr_word1);

wire [6:0] write0_address = ({7{writer0[0]}} & ld_wr_word0[7:1])
                          | ({7{writer0[1]}} & ft_wr_word0[7:1])
                          | ({7{writer0[2]}} & wg_wr_word0[7:1])
                          | ({7{writer0[3]}} & sl_wr_word0[7:1]);
wire [6:0] write1_address = ({7{writer1[0]}} & ld_wr_word1[7:1])
                          | ({7{writer1[1]}} & ft_wr_word1[7:1])
                          | ({7{writer1[2]}} & wg_wr_word1[7:1])
                          | ({7{writer1[3]}} & sl_wr_word1[7:1]);

wire [63:0] write0_data = ({64{writer0[0]}} & ld_wr_data0)
                        | ({64{writer0[1]}} & ft_wr_data0)
                        | ({64{writer0[2]}} & wg_wr_data0)
                        | ({64{writer0[3]}} & sl_wr_data0);
wire [63:0] write1_data = ({64{writer1[0]}} & ld_wr_data1)
                        | ({64{writer1[1]}} & ft_wr_data1)
                        | ({64{writer1[2]}} & wg_wr_data1)
                        | ({64{writer1[3]}} & sl_wr_data1);

// Write targets run on the macro clock, not on clk_wr. A target clears on
// the same edge that performs the write, so a write gate that closes early
// can never leave a stale write enable on a macro that is still clocked.
reg [3:0] write0_target;
reg [3:0] write1_target;
reg [6:0] write0_address_q;
reg [6:0] write1_address_q;
reg [63:0] write0_data_q;
reg [63:0] write1_data_q;

always @(posedge clk_rd) begin
  if (rst) begin
    write0_target <= 4'b0000;
    write1_target <= 4'b0000;
  end else begin
    write0_target <= write0_macro;
    write1_target <= write1_macro;
  end
end

always @(posedge clk_wr) begin
  if (|writer0) begin
    write0_address_q <= write0_address;
    write0_data_q <= write0_data;
  end
  if (|writer1) begin
    write1_address_q <= write1_address;
    write1_data_q <= write1_data;
  end
end

// macro pins
genvar macro;
generate
  for (macro = 0; macro < 4; macro = macro + 1) begin : g_macro
    wire write0 = write0_target[macro];
    wire write1 = write1_target[macro];
    assign ram_ce[macro] = read_request[macro] | write0 | write1;
    assign ram_we[macro] = write0 | write1;
    assign ram_addr[7*macro+6:7*macro] = read_address[macro] | ({7{write0}} & write0_address_q) | ({7{write1}} & write1_address_q);
    assign ram_wdata[64*macro+63:64*macro] = ({64{write0}} & write0_data_q) | ({64{write1}} & write1_data_q);
  end
endgenerate

// read capture
reg [3:0] lane0_source;
reg [3:0] lane1_source;
reg [63:0] lane0_data;
reg [63:0] lane1_data;

always @(posedge clk_rd) begin
  if (rst) begin
    lane0_source <= 4'b0000;
    lane1_source <= 4'b0000;
  end else begin
    lane0_source <= lane0_macro;
    lane1_source <= lane1_macro;
  end
end

always @(*) begin : b_capture_mux
  integer m;
  lane0_data = 64'd0;
  lane1_data = 64'd0;
  for (m = 0; m < 4; m = m + 1) begin
    lane0_data = lane0_data | ({64{lane0_source[m]}} & ram_rdata[64*m +: 64]);
    lane1_data = lane1_data | ({64{lane1_source[m]}} & ram_rdata[64*m +: 64]);
  end
end

always @(posedge clk_rd) begin
  if (|lane0_source)
    rd_data0 <= lane0_data;
  if (|lane1_source)
    rd_data1 <= lane1_data;
end

// one request per macro and cycle
reg [3:0] macro_requests [0:3];

always @(*) begin : b_request_count
  integer i;
  integer m;
  for (m = 0; m < 4; m = m + 1) begin
    macro_requests[m] = {3'd0, write0_target[m]} + {3'd0, write1_target[m]};
    for (i = 0; i < 6; i = i + 1)
      macro_requests[m] = macro_requests[m] + {3'd0, read_hit[i][m]};
  end
end

always @(posedge clk_rd) begin : b_check
  integer m;
  if (!rst) begin
    for (m = 0; m < 4; m = m + 1)
      assert (macro_requests[m] <= 4'd1) else $error("ws_ports: macro %0d has two requests in one cycle", m);
    assert ((writer0 & (writer0 - 4'd1)) == 4'd0 && (writer1 & (writer1 - 4'd1)) == 4'd0) else $error("ws_ports: two clients write in one cycle");
  end
end

endmodule
