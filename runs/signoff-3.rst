signoff-3: make signoff in a clean checkout of 9a19f44
======================================================

``make signoff`` ran in one go in a fresh clone of commit 9a19f44, with
``build/`` a link to an empty folder under ``/var/cache``, four threads up to
the clock tree and eight from global routing on (the Makefile's defaults).
From 15:51 it took 2 h 46 min to the end of the sign-off run, by the files'
times: synthesis to placement 14 min, the tree 13 min, global routing
6 min, detailed routing 60 min, the ECO stage 50 min, finish 2 min, the
views 9 min and sign-off 14 min. Another build's detailed routing and ECO ran beside
it for its first 27 minutes, a tree trial for 15 and the CI run for 20.

Stages
------

.. code-block:: text

   CTS timing at ss: setup WNS 1.9 TNS 0.0 ps, hold WNS 30.1 TNS 0.0 ps
   Repaired tree clock at ss: 7518 sinks, insertion mean 263.1 max 284.0 ps, skew 43.5 ps
   Repaired global-route timing at ss: setup WNS 12.2 TNS 0.0 ps, hold WNS 32.3 TNS 0.0 ps
   Repaired global-route timing at ff: setup WNS 182.5 TNS 0.0 ps, hold WNS 8.4 TNS 0.0 ps
   Routed with 0 violations
   Routed timing at ss: setup WNS 17.2 TNS 0.0 ps, hold WNS 28.2 TNS 0.0 ps
   Routed timing at ff: setup WNS 179.7 TNS 0.0 ps, hold WNS -0.4 TNS -0.4 ps
   Routed clock net clknet_leaf_0_core_clk: 58.8 ps at u_cg_wsrd.u_icg/CLK, driver clkbuf_leaf_0_core_clk to BUFx24_ASAP7_75t_SL
   Routed clock net clknet_half_2: 73.9 ps at clkbuf_4_14_0_clk_wswr/A, no stronger driver
   ECO: 3 cells new or resized
   Routed with 0 violations
   ECO timing at ss: setup WNS 23.2 TNS 0.0 ps, hold WNS 27.5 TNS 0.0 ps
   ECO timing at ff: setup WNS 184.2 TNS 0.0 ps, hold WNS 7.1 TNS 0.0 ps
   ECO design rules: 0 slew, 0 capacitance misses

The ECO stage mended the one hold miss of 0.4 ps at FF and gave the clock
gate ``u_cg_wsrd``'s feed a BUFx24; the whole design was routed again from
its guides to no marker.

Sign-off
--------

The sign-off run of that make passed every check that judged the design,
and failed on the pending list alone:

.. code-block:: text

   FAIL  slack        42 of 43 items passed, 369 s
           fail pending/setup/func/SS: nothing fails under the pending row ibdfe:slack:setup/func/SS: remove the row
   FAIL  clocks       16 of 17 items passed, 620 s
           fail pending/slew/*: nothing fails under the pending row ibdfe:clocks:slew/*: remove the row
   SIGNOFF FAIL ibdfe (not signed off): 25 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures (``runs/signoff.csv``): setup slack +27.3 ps, hold slack +5.7 ps,
62.1 mW of ``test=workload`` at TT (estimate), die 26,901.8 um2, cell area
10,799.5 um2, 382,233 um of wire. The two rows, left from signoff-2, were
removed in commit 0c65861, which also committed the views and named them in
``[[rebuilt]]``; it changes no input of any flow stage. ``make signoff`` was
then run again in the same checkout at 0c65861. It rebuilt nothing, as every
stage's inputs were unchanged, and ran the sign-off and the own checks:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 398 s
   PASS  clocks       16 of 16 items passed, 698 s
   PASS  ir           2 of 2 items passed, 731 s
   SIGNOFF PASS ibdfe: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Sign-off's figures: setup slack +27.3 ps (func, SS; +139.3 ps at TT, +187.2
at FF), hold slack +5.7 ps (FF; +17.9 at TT, +22.0 at SS), the same in
shift; clock slew 39.3 ps at TT over the 7,583 register and SRAM clock pins
(worst ``u_sequencer.enable_win``); clock skew 52.7 ps and port skew 20.1 ps
of the 47.05 allowed at SS; IR drop 1.33% (9.3 mV); 62.1 mW of
``test=workload`` at TT, 41.7 mW of it in the SRAMs (estimate); DRC clean on
59 of 294 windows; coverage 99.6% of lines and 99.0% of branches; mutants
100% and 80% of control mutants caught. ``runs/signoff.csv`` is the record
of the first sign-off run and equals the second's figures.

Own checks
----------

The own clock check on the final SPEF (both modes gave the same figures):

.. code-block:: text

   clock_tree ss func: core_clk insertion max 306.1 mean 277.9 ps, skew 55.9 ps over 7511 sinks (limits 350, 80): ok
   clock_tree tt func: core_clk insertion max 244.5 mean 218.6 ps, skew 45.1 ps over 7511 sinks (limits 350, 80): not judged
   clock_tree ff func: core_clk insertion max 211.5 mean 186.1 ps, skew 40.8 ps over 7511 sinks (limits 350, 80): ok
   clock_tree tt func: clock slew worst 74.1 ps at clkbuf_4_14_0_clk_wswr/A over 10255 tree pins, 6 over 60 ps: over

The eight SRAM clock pins came at 280 to 287 ps at SS, inside the
registers' window (250.2 to 306.1 ps). The six pins over 60 ps are the
inputs of the leaf buffers ``clkbuf_4_10_0`` to ``clkbuf_4_15_0_clk_wswr``,
the east column of ``u_cg_wswr`` (cts-7 gives the cause); no register, clock
gate or SRAM clock pin is over 60 ps.

The other own checks of the second ``make signoff`` (the first run's own
checks were stopped after the clock check, to run them once in full at
0c65861):

.. code-block:: text

   gated_flops: 7465 of 7581 flip-flops behind a clock gate (98.5%, limit 90%)
   slvt_share: 5287 of 81976 cells are SLVT (6.4%, limit 25%)
   check_floorplan: passed, 7 SRAMs, 349 pins, 16 chains
   Die 200.880 x 133.920 um (26901.8 um2), aspect 1.5000
   PASS scan_shift: 16 chains, 538 shifts, lengths 474 474 474 473 473 473 473 473 473 473 473 473 473 473 473 473
   XPROP PASS
   idle      standard cells   1.576 mW (total   2.479, SRAMs   0.902)     7.5% of full load, limit 15%   PASS
   onepass   standard cells   6.739 mW (total  12.243, SRAMs   5.504)    32.2% of full load, limit 50%   PASS
   workload  standard cells  20.902 mW (total  38.169, SRAMs  17.267)   full load
   PASS operand_toggles: no operand toggle in idle cycles (821 bits watched)
   views_trial ss: passed
   views_trial ff: passed
   power_figures: table in build/power/power_figures.rst, 341 s

``make signoff`` therefore ended with an error, from the clock check alone.
The power figures and the views trial are in the verification plan and the
integration notes.

Release run
-----------

Commit 211f997 (the documents of this run) was checked out in the project
folder, and ``signoff run signoff/ibdfe.toml --release`` read the build of
this run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   SIGNOFF PASS ibdfe: 30 passed; not applicable: frozen, antenna, levels, faults

The same run in the clean checkout, which has no copy of the locked limits
beside it, gave ``SIGNOFF PASS ibdfe: 29 passed; not applicable: lock,
frozen, antenna, levels, faults``.
