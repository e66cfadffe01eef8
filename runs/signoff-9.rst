signoff-9: the release run of release 1.3
=========================================

Signoff-9 is the one ``make signoff`` of release 1.3. It ran in one go from
20:10 in a fresh clone of the candidate commit fafb736, with ``build/`` a
link to an empty folder under ``/var/cache``, at the Makefile's pinned
thread counts. The checkout was left as it was until the run ended. A CI
run of the project's test command, the dry run of record eco-dry-1 on an
earlier build and the trial of record eco-2 shared the machine with it.
A first release run of commit 0d2a6d1 was stopped after 45 minutes, when
CI failed on that commit (record signoff-8).

Build
-----

The spares now get their supplies as they are placed. Placement and the
tree repeated signoff-8 exactly (the placed cells are identical), and so
did the global route. Detailed routing took one more marker in its first
pass (21,746 against 21,745) and then went its own way to 0 markers. The
routed timing is that of signoff-8, and the ECO stage had nothing to
repair:

.. code-block:: text

   Routed timing at ss: setup WNS 20.4 TNS 0.0 ps, hold WNS 13.1 TNS 0.0 ps
   Routed timing at ff: setup WNS 204.2 TNS 0.0 ps, hold WNS 3.5 TNS 0.0 ps
   ECO: nothing to repair

The views committed from signoff-8 passed ``rebuilt``: the LEF and the
chain order are equal, and the Liberty models differ in 58 lines of each,
by at most 0.19 ps (0.16%) at SS and 0.09 ps (0.07%) at FF, within the
check's 1%.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  grid         7 of 7 items passed, 91 s
   PASS  ir           2 of 2 items passed, 739 s
   PASS  drc          3 of 3 items passed, 670 s
   PASS  lvs          7 of 7 items passed, 419 s
   PASS  slack        42 of 42 items passed, 386 s
   SIGNOFF PASS ibdfe: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Setup is +20.4 ps (func, SS, ``weights_valid`` into ``u_stream_in``) and
hold +3.8 ps (FF, ``scan_in[8]`` into a scan input of the butterfly), the
thinnest hold of the three releases (release 1.2: +5.8 ps on
``scan_in[14]``). The drop is 0.94% (6.58 mV), and sign-off's power 60.09 mW
at TT with the SRAMs. ``lock`` had nothing to compare in the clone, and
``record`` is a release check.

Own checks
----------

Every own check passed, and ``make signoff`` ended at 22:28 with exit
status 0, 2 h 18 min after it started:

.. code-block:: text

   PASS spare_cells
   spare_cells: distance to a complete group 17.5 um worst at clkbuf_sram_u_ws2.u_ram_clk (limit 20 um), 7.8 um mean over 81404 cells
   workload  standard cells  18.840 mW, target 19.290 mW   PASS
   idle      standard cells   1.342 mW, target  1.663 mW   PASS
   onepass   standard cells   6.006 mW, target  6.822 mW   PASS
   clock_tree ss func: core_clk insertion max 316.2 mean 294.8 ps, skew 55.5 ps over 7511 sinks (limits 350, 80): ok
   clock_tree ff func: core_clk insertion max 212.1 mean 196.9 ps, skew 35.0 ps over 7511 sinks (limits 350, 80): ok
   clock_tree tt func: clock slew worst 38.2 ps at clkbuf_3_0_0_clk_sout/A over 9561 tree pins, 0 over 60 ps: ok
   PASS scan_order: 7573 flops and latches held their bits in file order, 2286262 checks

The own figures equal signoff-8's. ``signoff run --release`` on the release
commit 756fc59 with this build gave ``SIGNOFF PASS ibdfe: 30 passed`` with
the lock and the record compared.
