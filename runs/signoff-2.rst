signoff-2: the whole sign-off run on route-3
============================================

``signoff run signoff/ibdfe.toml --record`` was run on the final database
of eco-2 (``-D flow=`` its build folder), in both modes and at SS, TT and
FF, together with every own check of ``make signoff``. The stages were run
one by one with make: synthesis to global route in one build folder, and
detailed route, ECO and finish in a copy of it whose stamps name the copy.
``make signoff`` has not yet been run from a clean checkout in one go.

First attempt
-------------

The first whole run read the design as the ECO stage had first written it,
after its own extraction:

.. code-block:: text

   FAIL  routing      5 of 19 items passed, 710 s
           fail rules/Corner_Spacing/M3: 5586 in .../routing/violations.txt: _000000_ and net9840 at 182.151 2.331 um, ...
   FAIL  drc          2 of 7 items passed, 349 s
           fail rule/V1.M2.EN.2: 18443 of 'enclosure of V1 by M2 on one side : 5nm' at (95.16, 83.85) in ibdfe, ...
   FAIL  lvs          6 of 7 items passed, 226 s
           fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS: on M2 at 50.736 21.015 um, ...
   SIGNOFF FAIL ibdfe (not signed off): 23 passed; failed: routing, drc, lvs; open: slack, clocks

The markers lay all over the die, and the detailed router had reported none.
Extraction drops the router's patches, and the ECO stage had written its
database after extracting it. It now writes the database first (and passes
an unchanged design on as the routed database itself), and the stage and
the finish were run again. Every other check passed, with the figures below,
and the repaired run is the one recorded.

Recorded run
------------

.. code-block:: text

   SIGNOFF OPEN ibdfe (not signed off): 26 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.001134 ns (at least 0), u_ws.rd_data1[50]$_DFFE_PP_/QN to u_fft.u_butterfly.y_im[1][35]$_DFFE_PP_/D; 1 of 15746 endpoints miss
   fail slew/func/TT: 94.782 ps (at most 60), u_core_rst.stage2$_DFF_PN0_/CLK; 27 of 7583 pins over

===========  =======  ==========================================================
check        verdict  figure or note
===========  =======  ==========================================================
lock         pass
design       pass
bench        pass     block_cycles 7,205, latency_cycles 7,208
coverage     pass     99.6% of lines, 99.0% of branches
mutants      pass     100% of all, 80% of control mutants
gatesim      pass     24 runs on the synthesized and the final netlist
size         pass     79,427 synthesized cells, 7,581 registers
equiv, rtl   pass     compared with ``scan_en`` at 0
structure    pass     the two lockup latches listed
crossings    pass     five items
placement    pass     58.6% utilization, 82,201 placed cells
macros       pass
grid         pass
routing      pass     0 markers, 389,124 um of wire, 821,174 vias
power        pass     62.5 mW at TT, 41.7 mW in the SRAMs (estimate)
ir           pass     0.91% (6.4 mV), fed over the 18 M7 pin shapes of each net
drc          pass     56 of the die's 280 windows; 20,898 markers in the
                      15 rules that stock blocks also break
lvs          pass     metal and vias traced to the cells' pins, SRAMs as
                      black boxes; the kit has no device-level deck
corners      pass
parasitics   pass
slack        open     setup -1.1 ps (func, SS, one endpoint), hold +4.7 ps
clocks       open     clock slew 94.8 ps at TT on 27 pins; mean arrival
                      264, 203 and 169 ps at SS, TT and FF
electrical   pass
sdc          pass
constrained  pass     31,736 timed endpoints
exceptions   pass     eight exceptions over 692 endpoints
goals        pass
===========  =======  ==========================================================

The own checks of ``make signoff`` on the same database:

=================  =======  =================================================
check              verdict  figure
=================  =======  =================================================
gated_flops        pass     7,465 of 7,581 flops behind a gate (98.5%)
slvt_share         pass     5,693 of 82,201 cells (6.9%)
clock_tree         fail     insertion 338.0 ps, skew 89.5 ps at SS (limits
                            350 and 80); FF 221.2 and 60.6 ps
check_floorplan    pass     54.09% at the floorplan, 349 pins on their
                            edges, 7 SRAMs, 16 chains
scan_shift         pass     16 chains of 473 or 474 flops
xprop              pass
power_ratios       pass     idle 6.7%, one-pass 31.6% of 21.325 mW
operand_toggles    pass     no change on 821 operand bits while idle
=================  =======  =================================================

DRC runs on a sample of windows, so a marker outside the 56 windows drawn
would not be seen. The three open items stand in ``signoff/pending``.
