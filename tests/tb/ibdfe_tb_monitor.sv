// Port protocol and admission checks of the IBDFE testbench
`timescale 1ns/1ps

module ibdfe_tb_monitor (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        samples_valid,
  input  logic        samples_ready,
  input  logic        weights_valid,
  input  logic        weights_ready,
  input  logic        symbols_valid,
  input  logic        symbols_ready,
  input  logic        symbols_last,
  input  logic [63:0] symbols_data,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr,
  input  logic        strict_load,
  output int          errors
);

  longint cycle;
  bit     powered;
  bit     released;
  int     since_release;
  bit     weights_ready_seen;

  int     sample_beat;
  int     weight_bin;
  bit     weights_loaded;
  int     open_blocks;
  int     symbol_beat;
  bit     weights_valid_before;

  bit          symbol_held;
  logic        held_last;
  logic [63:0] held_data;

  int     apb_reset_edges;

  initial begin
    errors = 0;
    cycle = 0;
    powered = 0;
    released = 0;
    since_release = 0;
    apb_reset_edges = 0;
  end

  function automatic void report(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void clear_tracking();
    sample_beat = 0;
    weight_bin = 0;
    weights_loaded = 0;
    open_blocks = 0;
    symbol_beat = 0;
    symbol_held = 0;
    weights_ready_seen = 0;
    since_release = 0;
  endfunction

  // Core side, sampled at each rising edge
  always @(posedge core_clk) begin
    // The first reset starts from an unknown state, so its outputs are judged
    // only from the second reset on.
    if (!core_rst_n) begin
      if (powered && samples_ready)
        report("samples_ready high during core_rst_n");
      if (powered && weights_ready)
        report("weights_ready high during core_rst_n");
      if (powered && symbols_valid)
        report("symbols_valid high during core_rst_n");
      clear_tracking();
      released = 1;
    end else if (released) begin
      powered = 1;
      since_release++;

      if ($isunknown({samples_ready, weights_ready, symbols_valid, symbols_last, symbols_data}))
        report("unknown value on a stream output");

      // Readiness after reset
      if (weights_ready)
        weights_ready_seen = 1;
      if (since_release == 5 && !weights_ready_seen)
        report("weights_ready not high within four cycles of core_rst_n rising");

      // Admission rules
      if (samples_ready && weights_ready)
        report("samples_ready and weights_ready high together");
      if (samples_ready && !weights_loaded)
        report("samples_ready high with no complete weight load since core_rst_n");
      if (samples_ready && weight_bin != 0)
        report($sformatf("samples_ready high in a partial weight load (bin %0d)", weight_bin));
      if (weights_ready && open_blocks != 0)
        report($sformatf("weights_ready high with %0d block(s) loaded or in flight", open_blocks));
      if (samples_ready && open_blocks >= 2 && sample_beat == 0)
        report("samples_ready high while a complete next block waits in set A");
      if (strict_load && sample_beat != 0 && !samples_ready)
        report($sformatf("samples_ready low inside a block load (beat %0d)", sample_beat));

      // Sample and weight transfers
      if (samples_valid && samples_ready) begin
        if (sample_beat == 0) begin
          if (open_blocks > 0 && weights_valid_before)
            report("next block started while weights_valid was high");
          open_blocks++;
        end
        sample_beat = (sample_beat + 1) % 128;
      end
      if (weights_valid && weights_ready) begin
        weight_bin = (weight_bin + 1) % 512;
        if (weight_bin == 0)
          weights_loaded = 1;
      end

      // Symbol stream
      if (symbol_held) begin
        if (!symbols_valid)
          report("symbols_valid dropped before the transfer");
        else if (symbols_data !== held_data || symbols_last !== held_last)
          report("symbols_data or symbols_last changed before the transfer");
      end
      if (symbols_valid && open_blocks == 0)
        report("symbols_valid high with no block in the engine");
      if (symbols_valid && symbols_ready) begin
        if (symbols_last && symbol_beat != 223)
          report($sformatf("symbols_last on beat %0d", symbol_beat));
        if (!symbols_last && symbol_beat == 223)
          report("symbols_last low on beat 223");
        symbol_beat++;
        if (symbols_last || symbol_beat == 224) begin
          symbol_beat = 0;
          if (open_blocks > 0)
            open_blocks--;
        end
      end
      symbol_held = symbols_valid && !symbols_ready;
      held_data = symbols_data;
      held_last = symbols_last;
    end

    weights_valid_before = weights_valid;
    cycle++;
  end

  // APB side
  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_reset_edges++;
      if (apb_reset_edges >= 4 && apb_pready)
        report("apb_pready high during apb_rst_n");
    end else begin
      apb_reset_edges = 0;
      if (released && $isunknown(apb_pready))
        report("unknown value on apb_pready");
      if (apb_psel && apb_penable && apb_pready && $isunknown({apb_prdata, apb_pslverr}))
        report("unknown value on apb_prdata or apb_pslverr");
    end
  end

endmodule
