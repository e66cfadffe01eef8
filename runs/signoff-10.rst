signoff-10: the first trial build with the admission fix
========================================================

Signoff-10 is a ``make signoff`` of commit afa8a6a (the admission fix, with
the locked limits and testbench of that commit) in a fresh clone under
``/var/cache``, at the Makefile's pinned thread counts. It was stopped in
detailed routing, because the clock tree's skew on global-route parasitics
had come within 3.2 ps of the own check's limit.

Synthesis and size
------------------

The RTL change is a few gates in ``u_stream_in``, but the mapper's result
moved by more than that:

.. code-block:: text

   79434 1.35E+04 cells          (release 1.3's RTL, repeated this session)
   78830 1.35E+04 cells          (afa8a6a)
   pass cells: 73465 cells (at most 75000), buffers and ties aside; 50000 planned
   figures: synth_cells=78823 logic_cells=73465 registers=7581

Sign-off's ``size`` check, run alone on this netlist, passes against the
locked plan of 50,000 cells. On release 1.3's netlist it gave 74,044 logic
cells (79,427 in all), so that netlist passes the new bar too.

Placement and tree
------------------

.. code-block:: text

   Placed timing at ss: setup WNS 6.7 TNS 0.0 ps, hold WNS 26.1 TNS 0.0 ps
   Placed timing at ff: setup WNS 203.2 TNS 0.0 ps, hold WNS -13.0 TNS -2453.6 ps
   Tree clock at ss: 7518 sinks, insertion mean 272.4 max 301.6 ps, skew 73.1 ps
     (u_weighting.wg_wr_data0[51]$_DFFE_PP_/CLK to u_ws.rd_data1[48]$_DFFE_PP_/CLK)
   Repaired global-route timing at ss: setup WNS 7.1 TNS 0.0 ps, hold WNS 37.4 TNS 0.0 ps
   Repaired global-route timing at ff: setup WNS 180.7 TNS 0.0 ps, hold WNS 15.0 TNS 0.0 ps
   Repaired global-route clock at ss: 7518 sinks, insertion mean 311.2 max 340.6 ps, skew 76.8 ps

Placement was as good as release 1.3's (setup +3.7 ps there), but the tree
was not: release 1.3's read 43.8 ps of skew at the tree stage (record
signoff-8) and 55.5 ps routed, and release 1.2's 53.7 ps on global-route
parasitics (record cts-9). Routing has so far added 4 to 10 ps to the
global-route figure (signoff-6, route-4), so this tree could have failed
the 80 ps of the own check. The early end was one register of
``u_cg_mem`` that the builder hung straight on a third-level BUFx24
(228.5 ps at the tree stage, 263.8 ps on global-route parasitics) and the
sequencer's enable registers on second-level leaves of the ungated branch
(242.7 to 256 ps, 264.0 ps at best on global-route parasitics). The late end
is the read-capture branch ``u_cg_wsrd``, as in every release. The early
registers gained only about 21 ps from the tree stage to global route,
against 39 ps for the mean, so a gap of 30 ps at the tree stage became 47.

Detailed routing reached its first optimization pass (21,674 markers) and
was stopped there. The fix is record cts-10, and signoff-11 is the build
with it.
