signoff-11: the build with the admission fix and the early-register step
========================================================================

Signoff-11 is one ``make signoff`` of commit 23dcceb at the Makefile's
pinned thread counts, in the clone of record signoff-10 brought to that
commit. Synthesis, floorplan, scan insertion, grid and placement have the
same inputs at afa8a6a and 23dcceb, so the build kept those stages of
signoff-10 (their stamps matched) and redid the tree stage and all after
it. It ran from 04:55 to about 09:00. Sign-off failed on the slew of one
net, so the design is not signed off.

Build
-----

The tree and global-route stages gave the figures of record cts-10
exactly. Detailed routing ended with no marker in eight passes (21,555,
2,548 and so on to 0). The ECO stage then found setup under its 10 ps
margin and repaired 18 cells, but its routing of the changed nets did not
converge, as in record eco-2, and it routed the whole design again, which
ended with no marker:

.. code-block:: text

   Routed timing at ss: setup WNS 5.0 TNS 0.0 ps, hold WNS 35.9 TNS 0.0 ps
   Routed timing at ff: setup WNS 157.3 TNS 0.0 ps, hold WNS 10.6 TNS 0.0 ps
   Routed design rules: 34 slew, 0 capacitance misses
   ECO round 1: 30 router markers on changed nets
   ECO round 2: 15 router markers on changed nets
   ECO round 3: 16 router markers on changed nets
   ECO: routing the whole design again
   ECO timing at ss: setup WNS 13.2 TNS 0.0 ps, hold WNS 35.9 TNS 0.0 ps
   ECO design rules: 34 slew, 0 capacitance misses

The markers of the three rounds were corner-spacing markers on M2 and M3
around the repaired cells, as in eco-2. The three rounds took 52 minutes
and the whole route 44 more.

Sign-off
--------

.. code-block:: text

   FAIL  rebuilt      0 of 4 items passed, 0 s
   PASS  size         2 of 2 items passed, 40 s
   FAIL  electrical   9 of 13 items passed, 340 s
           fail slew/func/TT: 11 pins over; worst _104788_/B 0.3239 ns (at most 0.32), _104789_/A2 0.3236 ns (at most 0.32)
           fail slew/func/FF: 34 pins over; worst _104788_/B 0.3477 ns (at most 0.32), _104789_/A2 0.3474 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 346 s
   PASS  ir           2 of 2 items passed, 628 s
   SIGNOFF FAIL ibdfe (not signed off): 26 passed; failed: electrical, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

``rebuilt`` failed as expected: the committed views were release 1.3's,
and the new placement moved pins and changed the chain order. Setup is
+13.2 ps and hold +10.3 ps at sign-off (release 1.3: +20.4 and +3.8),
and the power at TT with the SRAMs 60.33 mW.

The 34 pins are loads of one net, ``net7936``, which a BUFx24 placed by the
repair (``place7936``) drives to 110 inputs of the symbol FIFO's read
multiplexer in ``u_stream_out``. The extracted wire gives 347.7 ps at its
far loads at FF and 323.9 ps at TT, against the kit's 320 ps. The flow's
own count after routing showed the same 34 pins, and the ECO stage's design
repair found the net but changed nothing: that session holds the extracted
parasitics and no estimate, so the resizer judged the net by a wire-load
model (``EST-0027 no estimated parasitics``), and a BUFx24 is already the
largest buffer. The ECO stage must split such a net by location, as the
tree stage does for long clock leaves, or the global-route repair must
keep a slew margin on long nets. Neither was tried, because either needs a
new route and a new sign-off that this session could not finish.

A ``make signoff`` of commit f77b9df (the same flow inputs) in a fresh
clone was started during the ECO rounds and stopped in synthesis, so that
its detailed route would not meet the ECO stage's whole route on this
machine.
