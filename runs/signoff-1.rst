signoff-1: first sign-off of the routed design
==============================================

The routed and filled design of route-2 (tree of commit 4a600ed, netlist
and GDS from the finish stage) was put through sign-off in groups, each in
its own output folder, because a whole run would not have ended in the time
at hand. The sources' groups come from the CI run in a fresh clone of
commit 64aaefc, whose RTL is the one routed here.

===========  =======  ==========================================================
check        verdict  figure or first miss
===========  =======  ==========================================================
lock         pass     (not applicable in the clone, which has no lock beside it)
design       pass
bench        pass     block_cycles 7,205, latency_cycles 7,208
coverage     pass     99.6% of lines, 99.0% of branches
mutants      pass     30 of 30, 16 of 20 in control logic
gatesim      pass     24 of 24 runs on the synthesized and the final netlist
size         pass     79,427 synthesized cells
structure    pass     after the lockup latches were listed
crossings    pass     five items
placement    pass     58.6% utilization, 82,475 placed cells
macros       pass
grid         pass
routing      fail     two M4 spacing markers at the stacked workspace SRAMs
antenna      n/a      the kit has no antenna rules
power        pass     62.3 mW on ``test=workload`` at TT (41.7 mW in the SRAMs)
ir           pass     0.94% on VDD, 0.94% on VSS (limit 2%)
lvs          pass     SRAMs as black boxes, as the kit has no layout for them
drc          pass     the flow's KLayout deck, no marker beyond a stock block's
corners      pass
parasitics   pass
slack        fail     setup -26.7 ps in func at SS, 30 endpoints; hold +1.6 ps
clocks       fail     81 ps of clock slew at TT on 21 pins (limit 60)
electrical   fail     35 pins over the 320 ps slew limit at SS
sdc          pass
constrained  pass
exceptions   pass
equiv, rtl   not run
===========  =======  ==========================================================

.. code-block:: text

   slack setup/func/SS fail -0.026653 ns (at least 0), u_fft.u_butterfly.radix2_lane_stored[3]$_DFF_P_/QN to u_fft.u_butterfly.y_im[1][16]$_DFFE_PP_/D; 30 of 15746 endpoints miss, by 0.3701 ns in all
   clocks slew/func/TT fail 81.25 ps (at most 60), u_stream_in.weights_loaded$_SDFFE_PN0P_/CLK; 21 of 7583 pins over
   electrical slew/func/SS fail 35 pins over; worst u_stream_in.weight_even[0]$_DFFE_PP_/SI 0.372 ns (at most 0.32)

The flow's own extraction at the finish stage read +81.8 ps of setup at SS,
and sign-off's read -26.7 ps, so the flow's closing figures cannot be
trusted to within 100 ps yet. The three timing misses all want the same
thing: an ECO stage on the routed database that reads sign-off's parasitics,
repairs slew and clock-net slew, then setup, then hold, and reroutes
incrementally. A first ECO that repaired hold only, on the flow's own
parasitics, was stopped after 40 minutes inside incremental global routing
and left no database, so it is not in the flow.

The sign-off mean clock arrivals at the port registers are 271 ps (SS),
208 ps (TT) and 174 ps (FF) for ``core_clk``. The integration notes hand them
over as the balance target of the outside trees.
