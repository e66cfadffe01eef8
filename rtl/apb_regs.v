// APB slave and register file. The APB side holds each access in registers
// and raises a request, which the core side takes through a synchronizer,
// answers from the register file and acknowledges. pready rises once the
// acknowledge has come back. Accesses that meet a core reset complete with
// pslverr, and after a reset the core side waits to see the request low.

module apb_regs (
  input             apb_clk,
  input             apb_rst,
  input             apb_psel,
  input             apb_penable,
  input             apb_pwrite,
  input  [11:0]     apb_paddr,
  input  [31:0]     apb_pwdata,
  output [31:0]     apb_prdata,
  output            apb_pready,
  output            apb_pslverr,

  input             clk,
  input             clk_reg,
  input             rst,
  output            gate_request,

  input  [5:0]      status,
  input             block_done,

  output reg [1:0]  passes,
  output reg [1:0]  modulation,
  output reg [14:0] fb_scale2,
  output reg [14:0] fb_scale3,
  output reg [31:0] taps
);

  localparam [2:0] PASSES = 3'd0;
  localparam [2:0] MODULATION = 3'd1;
  localparam [2:0] FB_SCALE2 = 3'd2;
  localparam [2:0] FB_SCALE3 = 3'd3;
  localparam [2:0] TAPS = 3'd4;
  localparam [2:0] CONTROL = 3'd5;
  localparam [2:0] STATUS = 3'd6;
  localparam [2:0] BLOCK_COUNT = 3'd7;

  // APB side state
  reg         request;
  reg         refuse;
  reg         pready_q;
  reg         pslverr_q;
  reg  [31:0] prdata_q;
  reg         hold_write;
  reg         hold_listed;
  reg  [2:0]  hold_index;
  reg  [31:0] hold_wdata;

  wire        acknowledge_seen;
  wire        core_in_reset;

  // Core side state
  wire        request_seen;
  reg         request_delayed;
  reg         armed;
  reg         acknowledge;
  reg  [31:0] block_count;
  reg         block_done_q;
  reg  [31:0] response_data;
  reg         response_error;

  // APB side
  sync_2ff u_ack_sync (
    .clk(apb_clk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  sync_2ff u_core_rst_sync (
    .clk(apb_clk),
    .d(rst),
    .q(core_in_reset)
  );

  // A new access waits for the previous acknowledge to fall
  wire access = apb_psel & apb_penable & ~pready_q & ~request & ~refuse;
  wire forward = access & ~core_in_reset & ~acknowledge_seen;

  always @(posedge apb_clk) begin
    if (apb_rst) begin
      request <= 1'b0;
      refuse <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'd0;
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      if (refuse) begin
        refuse <= 1'b0;
        pready_q <= 1'b1;
        pslverr_q <= 1'b1;
        prdata_q <= 32'd0;
      end else if (request & core_in_reset) begin
        request <= 1'b0;
        pready_q <= 1'b1;
        pslverr_q <= 1'b1;
        prdata_q <= 32'd0;
      end else if (request & acknowledge_seen) begin
        request <= 1'b0;
        pready_q <= 1'b1;
        pslverr_q <= response_error;
        prdata_q <= response_data;
      end else if (access & core_in_reset) begin
        refuse <= 1'b1;
      end else if (forward) begin
        request <= 1'b1;
      end
    end
  end

  // Access held for the core side while the request is high
  always @(posedge apb_clk) begin
    if (forward) begin
      hold_write <= apb_pwrite;
      hold_listed <= (apb_paddr[11:5] == 7'd0) & (apb_paddr[1:0] == 2'd0);
      hold_index <= apb_paddr[4:2];
      hold_wdata <= apb_pwdata;
    end
  end

  assign apb_pready = pready_q & ~apb_rst;
  assign apb_pslverr = pslverr_q & ~apb_rst;
  assign apb_prdata = prdata_q;

  // Core side
  sync_2ff u_req_sync (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  // The access is taken one cycle after the request is seen, so that the
  // register clock, enabled from gate_request, is already running.
  wire take = request_seen & request_delayed & armed & ~acknowledge;
  assign gate_request = request_seen & armed & ~acknowledge;

  always @(posedge clk) begin
    if (rst) begin
      request_delayed <= 1'b0;
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_delayed <= request_seen;
      if (~request_seen) begin
        armed <= 1'b1;
      end
      if (take) begin
        acknowledge <= 1'b1;
      end else if (~request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Decode and range checks
  reg [31:0] read_value;
  reg        write_allowed;

  always @(*) begin
    read_value = 32'd0;
    write_allowed = 1'b0;
    case (hold_index)
      PASSES: begin
        read_value = {30'd0, passes};
        write_allowed = (hold_wdata >= 32'd1) & (hold_wdata <= 32'd3);
      end
      MODULATION: begin
        read_value = {30'd0, modulation};
        write_allowed = (hold_wdata <= 32'd2);
      end
      FB_SCALE2: begin
        read_value = {17'd0, fb_scale2};
        write_allowed = (hold_wdata <= 32'd16384);
      end
      FB_SCALE3: begin
        read_value = {17'd0, fb_scale3};
        write_allowed = (hold_wdata <= 32'd16384);
      end
      TAPS: begin
        read_value = taps;
        write_allowed = 1'b1;
      end
      CONTROL: begin
        write_allowed = (hold_wdata <= 32'd1);
      end
      STATUS: begin
        read_value = {26'd0, status};
      end
      BLOCK_COUNT: begin
        read_value = block_count;
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  wire refused = ~hold_listed | (hold_write & ~write_allowed);
  wire write_taken = take & hold_write & ~refused;
  wire clear_count = write_taken & (hold_index == CONTROL) & hold_wdata[0];

  // Registers
  always @(posedge clk_reg) begin
    if (rst) begin
      passes <= 2'd3;
      modulation <= 2'd1;
      fb_scale2 <= 15'd16384;
      fb_scale3 <= 15'd16384;
      taps <= 32'd0;
    end else if (write_taken) begin
      case (hold_index)
        PASSES: passes <= hold_wdata[1:0];
        MODULATION: modulation <= hold_wdata[1:0];
        FB_SCALE2: fb_scale2 <= hold_wdata[14:0];
        FB_SCALE3: fb_scale3 <= hold_wdata[14:0];
        TAPS: taps <= hold_wdata;
        default: begin
        end
      endcase
    end
  end

  // The count steps a cycle after the last beat, so that the 32-bit
  // increment does not hang off the symbols_ready input.
  always @(posedge clk_reg) begin
    if (rst) begin
      block_done_q <= 1'b0;
    end else begin
      block_done_q <= block_done;
    end
  end

  always @(posedge clk_reg) begin
    if (rst | clear_count) begin
      block_count <= 32'd0;
    end else if (block_done_q) begin
      block_count <= block_count + 32'd1;
    end
  end

  // Response held for the APB side while the acknowledge is high
  always @(posedge clk_reg) begin
    if (take) begin
      response_error <= refused;
      response_data <= (refused | hold_write) ? 32'd0 : read_value;
    end
  end

endmodule
