spares-1: spare-cell groups placed by query
===========================================

``flow/spares.tcl`` places the spare-cell groups after global placement and
before legalization. Each trial ran it alone on the global placement of
signoff-7 (release 1.2) and drew the result with
``scripts/picture/placement_png.py``, spares in black. A trial takes under
four seconds.

Trials
------

The first draft sampled the standard-cell area on every fourth row, counted
over the row list. Rows are cut into segments beside the SRAMs, and above
the workspace SRAMs each row height has four segments, so every fourth
entry was always the same segment. The area east of the workspace SRAMs
got no samples, and its grid points moved down to y = 87 um, which left
the north-east corner (x 125 to 190 um, y 90 to 130 um) without a group.
Samples are now taken on every fourth row height.

The second draft moved a grid point on an SRAM to the nearest row. Those
points piled into the channels beside the SRAMs, three or four groups in
the 10.8 um channel between ``u_wt`` and ``u_rx``. A grid point on an SRAM
or its halo is now dropped, and a greedy cover adds groups where rows are
left farther than 18 um from every group.

===============================  ======  =====  ======  =======  ===========
trial                            grid    cover  small   cells    area (um2)
===============================  ======  =====  ======  =======  ===========
rows counted over segments       42      0      13      844      94.8
every fourth row height          48      0      12      936      106.0
grid points on SRAMs dropped     38      7      12      885      100.3
after the design review          38      7      14      919      103.9
===============================  ======  =====  ======  =======  ===========

The design review (rows E5, E7 and E8 of the design review) then gave
every group the common set of ten functions, kept group centres 7 um from
the core's edges, and made the gates LVT. The control-register radius went
from 14 to 13 um, which took the worst control register from 14.1 to
12.7 um from a complete group, away from the check's 15 um.

Result
------

In the trial build's placement (run signoff-8) the spare-cell check
printed:

.. code-block:: text

   spare_cells: 919 spare cells (59 tie cells) in 59 groups, 1.17% of 78627 standard cells, 103.9 of 10431.1 um2 (1.00%, limits 700 to 1000 cells, 1.5%)
   spare_cells: 59 of 59 groups complete, 0 of 860 spare cells in use
   spare_cells: distance to a complete group 17.2 um worst at _149542_ (limit 20 um), 7.8 um mean over 77708 cells
   spare_cells: control registers 12.5 um worst at u_stream_out.symbols_data\[29\]$_DFFE_PP_ (limit 15 um), 6.0 um mean over 2692 registers
   spare_cells: nearest to the core's edge spare_g55_xor2_0 at 5.67 um (limit 5 um)
   PASS spare_cells

Placed timing was unchanged by the spares (setup +3.7 ps at SS, hold
-12.9 ps at FF before the tree, as in signoff-7), and the tree stage gave
the same insertion and skew (294.8 ps and 43.8 ps at SS). The check was
seen to fail on tighter limits, on a copy with one spare input cut from its
tie net, on a copy without one group's nand3, and on a partly used cell.
