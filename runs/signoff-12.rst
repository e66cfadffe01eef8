signoff-12: the build with the flow's fanout limit
==================================================

Signoff-12 is one ``make signoff`` of commit 4b6deac in a fresh clone, with
``build/`` a link to an empty folder under ``/var/cache``, at the
Makefile's pinned thread counts. It ran from 09:21 to 11:31. The checkout
was left as it was until the run ended; its committed views were still
those of signoff-11.

Change
------

Signoff-11 failed sign-off's ``electrical`` check on one net: a BUFx24 that
the placement's design repair had put on the symbol FIFO's read select drove
110 inputs over a chain of M2 and M3 wire, and its far loads saw 347.7 ps
of slew at FF against the kit's 320 ps. The loads lay within 13 x 15 um, so
the slew came from the routed wire's resistance along the chain and not
from the distance; the placement estimate averages the layers and saw no
miss. On signoff-11's routed database with its extracted parasitics, the
signal nets of 32 loads or more were read one by one in a scratch session:
only that net was over the limit, and of the nets with 64 loads or fewer
the worst read 240.6 ps.

Commit 4b6deac sets a fanout limit of 64 for the design repair of the
placement, tree, global-route and ECO stages (``flow/kit.tcl``). The limit
is the flow's own; the constraints carry none, and sign-off notes that
neither Liberty nor the SDC limits fanout. Before the run, a placement of
signoff-11's grid with the limit gave the same timing as signoff-11's
placement (setup +6.7 ps at SS, hold -13.0 ps at FF before the tree), 6 um2
more area and no data net over 64 loads.

Build
-----

.. code-block:: text

   Placed timing at ss: setup WNS 6.7 TNS 0.0 ps, hold WNS 26.1 TNS 0.0 ps
   Placed data nets over 64 loads: 0
   CTS timing at ss: setup WNS -2.2 TNS -15.4 ps, hold WNS 37.5 TNS 0.0 ps
   Repaired tree clock at ss: 7518 sinks, insertion mean 272.3 max 301.6 ps, skew 49.2 ps
   Global-route design rules: 835 slew, 0 capacitance misses
   Global-route clock at ss: 7518 sinks, insertion mean 311.8 max 348.3 ps, skew 72.3 ps
   Repaired global-route timing at ss: setup WNS 3.1 TNS 0.0 ps, hold WNS 37.5 TNS 0.0 ps
   Repaired global-route timing at ff: setup WNS 175.0 TNS 0.0 ps, hold WNS 15.0 TNS 0.0 ps
   Repaired design rules: 0 slew, 0 capacitance misses
   Repaired global-route data nets over 64 loads: 0
   Routed timing at ss: setup WNS 3.4 TNS 0.0 ps, hold WNS 36.7 TNS 0.0 ps
   Routed timing at ff: setup WNS 166.8 TNS 0.0 ps, hold WNS 10.1 TNS 0.0 ps
   Routed design rules: 0 slew, 0 capacitance misses
   ECO: nothing to repair

The tree stage gave signoff-11's tree (49.2 ps of skew). Two things came
out worse than in signoff-11 at global route:

- 835 pins over 320 ps before the repair there (signoff-11: 6). The nets
  that the fanout limit splits at placement get small buffers, such as a
  BUFx2 for 64 loads (``fanout9350``), which the placement estimate passes
  and global routing does not. The global-route repair mended all of them,
  for example with a BUFx16f for 28 of those loads.
- 72.3 ps of tree skew (signoff-11: 61.0). The latest sink is
  ``u_ws.write1_data_q[61]``, 14 um from the other five registers of its
  leaf under ``u_cg_wswr``. Leaf, buffer and registers stand where they
  stood in signoff-11, but the global route of that leaf net is longer:
  7.1 fF became 11.9 fF and its wire delay 1.9 ps became 8.3 ps, read in
  scratch global routes of both tree databases.

Detailed routing ended with no marker in five passes (21,659, 2,649, 1,673,
48, 0) in 42 minutes at eight threads, against signoff-11's eight passes.
With no slew miss and no negative slack after routing, the ECO stage passed
the routed database on unchanged, so there was no ECO routing.

Sign-off
--------

.. code-block:: text

   FAIL  rebuilt      2 of 4 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 300 s
   PASS  slack        42 of 42 items passed, 304 s
   PASS  ir           2 of 2 items passed, 652 s
   SIGNOFF FAIL ibdfe (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

``rebuilt`` failed because the checkout's views were signoff-11's: the LEF
and the chain order view were equal, since the pins and the scan order did
not change, and the Liberty models differed (570 entries at FF, 667 at SS).
This build's views were committed after the run (commit 1002a25), and a
fresh build of that commit is the release run (record signoff-13).

Every other check passed. The worst data slew is 296.3 ps at SS and
295.4 ps at FF, on a scan input and a scan enable pin. Setup is +3.4 ps
(func, SS, ``u_ws.rd_data0[34]`` into the butterfly) and hold +10.3 ps (FF,
``samples_data[77]`` into ``u_stream_in``). The drop is 0.91% (6.37 mV on
VSS) and sign-off's power 60.38 mW at TT with the SRAMs (an estimate:
typical-only SRAM views). Sign-off counts 82,110 placed cells in
10,749.1 um2.

Own checks
----------

Every own check passed:

.. code-block:: text

   clock_tree ss func: core_clk insertion max 334.1 mean 286.3 ps, skew 74.2 ps over 7511 sinks (limits 350, 80): ok
   clock_tree ff func: core_clk insertion max 223.4 mean 190.4 ps, skew 49.6 ps over 7511 sinks (limits 350, 80): ok
   clock_tree tt func: clock slew worst 48.2 ps at clkbuf_feed_1/A over 9597 tree pins, 0 over 60 ps: ok
   workload  standard cells  19.132 mW, target 19.290 mW   PASS
   idle      standard cells   1.361 mW, target  1.663 mW   PASS
   onepass   standard cells   6.108 mW, target  6.822 mW   PASS
   gated_flops: 7465 of 7581 flip-flops behind a clock gate (98.5%, limit 90%)
   slvt_share: 5118 of 82110 cells are SLVT (6.2%, limit 25%)
   spare_cells: distance to a complete group 17.5 um worst at clkbuf_sram_u_ws2.u_ram_clk (limit 20 um), 7.7 um mean over 81180 cells
   check_floorplan: passed, 7 SRAMs, 349 pins, 16 chains
   PASS scan_order: 7573 flops and latches held their bits in file order, 2286262 checks
   views_trial ss: passed
   views_trial ff: passed

The skew of 74.2 ps at SS is 9.6 ps over signoff-11's and leaves 5.8 ps to
the limit; the latest sink is the register of the long leaf above. Idle
and one-pass power are 7.1% and 31.9% of full load, and no multiplier
operand toggled while its unit was idle. The four-state reset simulation
passed.
