eco-2: the flow's ECO stage with changed nets routed alone
==========================================================

The flow's ECO stage (``flow/eco.tcl``) repairs the routed design on
extracted parasitics. When it changes anything, it used to clear every
wire and route the whole design again: 42 minutes of detailed routing at
eight threads and 49 minutes for the stage in the build of record
rebuild-1 (release 1.0 rebuilt), whose ECO stage resized or added three
cells. The stage now routes only the nets on new or resized cells, in a
scratch session with every other net held as special wiring, in the way
of the metal-only stage, and falls back to the whole route if router
markers remain after three rounds.

Trial
-----

The new stage (commit 870bdae, with the router capped at 12 iterations a
round) ran at four threads on a copy of that build's routed database, the
only one at hand whose ECO stage repairs something. It repaired the same
three cells as the original run (a clock leaf buffer to BUFx24 and two hold
buffers) and held 81,963 nets.

The first try routed only the 6 nets on those cells. One short on M2
between a rerouted net and a held net over a moved cell stayed through 26
router iterations in 19 minutes, so a held wire on M1 or M2 over a new or
resized cell (0.3 um around it) now sends its net to the router too. That
made 56 nets, and the router then stopped at 12 iterations a round:

.. code-block:: text

   ECO hold: 50 nets over 3 new or resized cells added
   ECO hold: 56 nets to route, 81963 nets held, with 136123 patches
   ECO round 1: 36 router markers on changed nets
   ECO round 2: 22 router markers on changed nets
   ECO round 3: 10 router markers on changed nets
   ECO: routing the whole design again

=====  ================  ===============  ================================
round  routing (min)     check (min)      markers on changed nets
=====  ================  ===============  ================================
1      15                8                36 (16 on M2, 20 on M3)
2      35                9                22
3      37                9                10, all corner spacing
=====  ================  ===============  ================================

The markers are corner-spacing and end-of-line errors between rerouted
nets and held ones, which the scratch router does not check against
special wiring. Each round's keepouts moved the wires, and the next round
found new places. After 58 minutes, with the machine shared with a full
build, the stage fell back to the whole route. The trial was stopped
there, so that its 25 GB route would not meet the release build's. The
comparison of the unchanged wires was not reached.

Result
------

On the one case at hand, routing the changed nets alone did not pay off:
it took longer than the whole route that it replaces, and then needed that
route as well. The stage keeps the fallback, so its result is never worse
than before, only later. The metal-only stage, whose cells do not move,
routed its 23 nets in two rounds (record eco-dry-1). What would close this
for the flow's stage: release the held nets in a window around each new or
resized cell so that the router may move them, or fall back after the
first round when markers remain. Neither was tried. The release build's
ECO stage had nothing to repair, so this change did not touch its result.
