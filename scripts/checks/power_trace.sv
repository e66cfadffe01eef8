// Top of the gate-level power runs: the testbench and a VCD of one window
`timescale 1ns/1ps

module power_trace;

  ibdfe_tb bench ();

  /* verilator tracing_off */

  // The VCD holds exactly the window, so the run is ended at the window's
  // close. A reader then takes the VCD's length as the window's.
  string file;
  real   from_ns;
  real   to_ns;

  initial begin
    if ($value$plusargs("vcd=%s", file)) begin
      if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns) ||
          to_ns <= from_ns) begin
        $display("power_trace: +vcd needs +from_ns and +to_ns, from before to");
        $fatal(1);
      end
      #(from_ns);
      $dumpfile(file);
      $dumpvars;
      #(to_ns - from_ns);
      $display("power_trace: wrote %s from %0.1f to %0.1f ns", file, from_ns, to_ns);
      $finish;
    end
  end

endmodule
