signoff-8: the trial build of release 1.3
=========================================

Signoff-8 is one ``make signoff`` of the flow with the spare cells, from a
snapshot of the working tree at commit 04fa382 with ``flow/spares.tcl`` as
committed, in a folder of its own under ``/var/cache``, at the Makefile's
pinned thread counts. The metal-only ECO stage and the changed flow ECO
stage were written while it ran and were not part of it. The machine was
shared with trials of those stages throughout.

Build
-----

The spares changed nothing upstream of them, and little after. Placement
and the tree gave the figures of signoff-7 (setup +3.7 ps and hold
-12.9 ps at placement, insertion 294.8 ps and skew 43.8 ps at the tree
stage). Detailed routing ended with no marker in five passes (21,745,
2,398 and so on to 0), and the ECO stage had nothing to repair:

.. code-block:: text

   Routed timing at ss: setup WNS 20.4 TNS 0.0 ps, hold WNS 13.1 TNS 0.0 ps
   Routed timing at ff: setup WNS 204.2 TNS 0.0 ps, hold WNS 3.5 TNS 0.0 ps
   ECO: nothing to repair

Sign-off
--------

.. code-block:: text

   FAIL  rebuilt      2 of 4 items passed, 0 s
   FAIL  grid         6 of 7 items passed, 102 s
           fail pins: 1838 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_g02_inv_1/VDD, spare_g02_inv_1/VSS, ...
   ERROR ir           0 of 1 items passed, 729 s
           error run: the current of spare_g02_inv_1, spare_g02_oa22_0, spare_g02_ao22_1 and 916 more cannot be counted, since their supply pins are on no supply net
   SIGNOFF FAIL ibdfe (not signed off): 25 passed; failed: grid, ir, rebuilt

``rebuilt`` failed as expected, since the views committed then were
release 1.2's. The grid and drop checks failed on the spares' supply pins.
``global_connect`` leaves dont-touch cells alone, and the spares are
dont-touch from the moment they are placed, so none of the 919 was ever
connected. A first fix lifted the hold around the finish stage's
``global_connect``. Run on this build's ECO database in a scratch folder,
it gave the same netlist, the same final timing and a GDS of the same size
that differs only in its time stamps, the views written from it equalled
this build's (LEF, Liberty at SS and FF, chain order), and sign-off's grid
and drop checks passed on it (drop 0.94%, 6.58 mV). That commit (0d2a6d1)
then failed CI, whose supply check reads the placed database:

.. code-block:: text

   FAIL check_supply: spare_g02_inv_1/VDD is not connected
   check_supply: FAILED (1838)

The spares now get their supplies in ``flow/spares.tcl`` as they are
placed, the finish stage is as in release 1.2 again, and the spare-cell
check fails on a spare supply pin on no supply net (seen failing on this
build's placed database). The candidate's views were committed from this
build in 0d2a6d1, since the supply pins change neither the cells' places
nor their timing; the release run checks that assumption with ``rebuilt``.
Every other check of sign-off passed: setup +20.3 ps (func, SS,
``weights_valid`` into ``u_stream_in``), hold +3.9 ps (FF, ``scan_in[8]``
into a scan input of the butterfly), clock slew 30.5 ps at TT, DRC and LVS.

Own checks
----------

Every own check passed, the spare-cell check included:

.. code-block:: text

   spare_cells: 919 spare cells (59 tie cells) in 59 groups, 1.12% of 82323 standard cells, 103.9 of 10757.6 um2 (0.97%, limits 700 to 1000 cells, 1.5%)
   spare_cells: distance to a complete group 17.5 um worst at clkbuf_sram_u_ws2.u_ram_clk (limit 20 um), 7.8 um mean over 81404 cells
   spare_cells: control registers 12.5 um worst at u_stream_out.symbols_data\[29\]$_DFFE_PP_ (limit 15 um), 6.0 um mean over 2692 registers
   workload  standard cells  18.840 mW, target 19.290 mW   PASS
   idle      standard cells   1.342 mW, target  1.663 mW   PASS
   onepass   standard cells   6.006 mW, target  6.822 mW   PASS
   gated_flops: 7465 of 7581 flip-flops behind a clock gate (98.5%, limit 90%)
   slvt_share: 4464 of 82323 cells are SLVT (5.4%, limit 25%)
   clock_tree ss func: core_clk insertion max 316.2 mean 294.9 ps, skew 55.5 ps over 7511 sinks (limits 350, 80): ok
   clock_tree tt func: clock slew worst 38.2 ps at clkbuf_3_0_0_clk_sout/A over 9561 tree pins, 0 over 60 ps: ok
   PASS scan_order: 7573 flops and latches held their bits in file order, 2286262 checks

The spares added 0.001 mW at full load, 0.006 mW idle and 0.005 mW in one
pass, their leakage.
