signoff-13: the release run of release 1.4
==========================================

Signoff-13 is the one ``make signoff`` of release 1.4. It ran in one go
from 10:56 in a fresh clone of commit 1002a25, the flow of signoff-12 with
signoff-12's views committed, with ``build/`` a link to an empty folder
under ``/var/cache``, at the Makefile's pinned thread counts. The checkout
was left as it was until the run ended. Signoff-12's own checks, and a CI
run of the project's test command on commit 3534212, shared the machine
with its first stages; no other detailed route ran beside it.

Build
-----

Every stage repeated signoff-12: the same figures at placement, after the
tree and at global route, the same router markers in every pass (21,659,
2,649, 1,673, 48, 0), and a final DEF equal byte for byte to
signoff-12's. The ECO stage had nothing to repair:

.. code-block:: text

   Routed timing at ss: setup WNS 3.4 TNS 0.0 ps, hold WNS 36.7 TNS 0.0 ps
   Routed timing at ff: setup WNS 166.8 TNS 0.0 ps, hold WNS 10.1 TNS 0.0 ps
   Routed design rules: 0 slew, 0 capacitance misses
   ECO: nothing to repair

The views that it wrote (LEF, Liberty at SS and FF, chain order) equal the
committed ones byte for byte.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 254 s
   PASS  slack        42 of 42 items passed, 258 s
   PASS  drc          3 of 3 items passed, 597 s
   PASS  ir           2 of 2 items passed, 624 s
   SIGNOFF PASS ibdfe: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Every figure equals signoff-12's: setup +3.4 ps (func, SS,
``u_ws.rd_data0[34]`` into the butterfly), hold +10.3 ps (FF,
``samples_data[77]`` into ``u_stream_in``), the worst data slew 296.3 ps at
SS, a drop of 0.91% (6.37 mV) and sign-off's power 60.38 mW at TT with the
SRAMs (an estimate: typical-only SRAM views). ``runs/signoff.csv`` is this
run's, and equals signoff-12's. ``lock`` had nothing to compare in the
clone, and ``record`` is a release check.

Own checks
----------

Every own check passed, with the figures of signoff-12 line for line, and
``make signoff`` ended at 13:14 with exit status 0, 2 h 18 min after it
started:

.. code-block:: text

   clock_tree ss func: core_clk insertion max 334.1 mean 286.3 ps, skew 74.2 ps over 7511 sinks (limits 350, 80): ok
   clock_tree ff func: core_clk insertion max 223.4 mean 190.4 ps, skew 49.6 ps over 7511 sinks (limits 350, 80): ok
   clock_tree tt func: clock slew worst 48.2 ps at clkbuf_feed_1/A over 9597 tree pins, 0 over 60 ps: ok
   workload  standard cells  19.132 mW, target 19.290 mW   PASS
   idle      standard cells   1.361 mW, target  1.663 mW   PASS
   onepass   standard cells   6.108 mW, target  6.822 mW   PASS
   PASS spare_cells
   PASS scan_order: 7573 flops and latches held their bits in file order, 2286262 checks
   views_trial ss: passed
   views_trial ff: passed

``signoff run --release`` on the release commit 726c689 with this build
gave ``SIGNOFF PASS ibdfe: 30 passed; not applicable: frozen, antenna,
levels, faults``, with the lock and the record compared.
