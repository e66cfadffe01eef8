// Test top for the hand-off views: ibdfe as a macro, its ports wired straight through

module views_top (
  input  wire core_clk,
  input  wire core_rst_n,
  input  wire apb_clk,
  input  wire apb_rst_n,
  input  wire samples_valid,
  output wire samples_ready,
  input  wire [95:0] samples_data,
  input  wire weights_valid,
  output wire weights_ready,
  input  wire [63:0] weights_data,
  output wire symbols_valid,
  input  wire symbols_ready,
  output wire symbols_last,
  output wire [63:0] symbols_data,
  input  wire apb_psel,
  input  wire apb_penable,
  input  wire apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire apb_pready,
  output wire apb_pslverr,
  input  wire scan_en,
  input  wire [15:0] scan_in,
  output wire [15:0] scan_out
);

  ibdfe u_block (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .samples_valid(samples_valid),
    .samples_ready(samples_ready),
    .samples_data (samples_data),
    .weights_valid(weights_valid),
    .weights_ready(weights_ready),
    .weights_data (weights_data),
    .symbols_valid(symbols_valid),
    .symbols_ready(symbols_ready),
    .symbols_last (symbols_last),
    .symbols_data (symbols_data),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
