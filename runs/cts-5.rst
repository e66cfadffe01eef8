cts-5: a clock tree judged on estimates fitted to the routed tree
=================================================================

Route-3 left three items open that all came from the clock tree: skew of
89.5 ps at SS, clock-pin slew of 94.8 ps at TT, and one setup miss of
1.1 ps from a read-capture register clocked 89 ps after the butterfly. This
record covers the tree stage of the new outline (commits 44b5a1f to
d80a4a0). Trials ran the tree stage alone on the placed database of the new
floorplan and stopped before timing repair.

Why the tree came out unbalanced
--------------------------------

The tree builder balances gate branches on the estimate that it is given.
With every clock wire at M5's resistance, the placement estimate of eco-2's
own tree was 38.9 ps late on average, but the error was not uniform. It was
43 ps on the branches that carry long wire (``u_cg_sout``, ``u_cg_wlane``,
``u_cg_wfb``) and 22 ps on the branches that the builder had padded with
delay buffers (``u_cg_win``, ``u_cg_wswr``, ``u_cg_wsrd``). Once routed,
the padded branches therefore came 25 to 50 ps after the rest.

We fitted one resistance and capacitance for clock wires to the extracted
tree of eco-2. Each row below re-estimates eco-2's placed tree and compares
the arrivals of all 7,596 clock pins at SS with sign-off's extraction:

================================  ===============  ======================  ==================
clock wire figures                mean error (ps)  standard deviation      branch means
                                                   (ps)                    (ps, worst two)
================================  ===============  ======================  ==================
kit (51 ohm/um, 0.145 fF/um)      +73.9            12.8                    +84.9, +44.4
M5 (19.3 ohm/um, 0.172 fF/um)     +38.9            6.5                     +43.8, +22.0
M7 (12.5 ohm/um, 0.147 fF/um)     +15.0            4.0                     +19.2, +3.4
12 ohm/um, 0.12 fF/um             -0.3             3.1                     -9.5, +3.9
================================  ===============  ======================  ==================

The last row is now ``flow/clock_rc.tcl``, read by the tree stage, the
clock report of the tree and global-route stages, and the own clock check
on an unrouted database. The remaining error of a branch is within 10 ps
(``u_cg_wsrd`` and ``u_cg_wswr`` route about 9 ps later than estimated).

Slew on the same estimate against the routed tree agreed on register leaves
(97.4 ps routed, 101.6 estimated at ``u_core_rst.stage2``), but long nets
between buffers routed at about twice their estimate (85 ps against 40 at
the inputs of ``u_cg_slane[0]``'s leaf buffers).

Trials
------

=====================================  ==========  ===========  ==========  ===============
tree, estimate at SS                   mean (ps)   latest (ps)  skew (ps)   worst slew (ps)
=====================================  ==========  ===========  ==========  ===============
t1: fitted wire figures                280.4       306.3        56.8        76.2
t2: t1 with clusters of 10, 30 um      280.5       306.9        60.5        76.1
t5: t1, far registers on a buffer      279.6       333.5        75.5        60.8
below their leaf buffer
t4: t1, far registers on a buffer      279.6       308.1        50.1        60.8
fed from the net above
=====================================  ==========  ===========  ==========  ===============

The figures are before the SRAM clock pins are hung back (t1 and t2 hang
them two levels above their leaf, as route-3 did). Smaller clusters changed
nothing that mattered, because the long leaves are on small nets that the
builder does not cluster: the 37 ungated registers (reset synchronizers,
sequencer enables, stream flags) share an H-tree whose leaves of up to ten
registers spanned up to 101 um and read 75 ps at SS.

The leaf split (``flow/cts.tcl``, "Long clock leaves") takes any leaf net
whose sinks span over 50 um, or over 15 um with a pin over 45 ps, and gives
its far group a buffer of the driver's size. Hung below the old leaf
buffer, the far registers came 25 ps later (t5). Fed from the net above,
they keep their depth and the skew stays at 50 ps (t4). A first version
also split nets between buffers, and the new buffers loaded the trunk that
every branch shares: the mean arrival rose by over 40 ps, so only leaf nets
are split. The root buffers are moved beside the clock pins, where the
port's driving cell had reached them over 60 um (61 ps on the estimate,
90 ps on global-route parasitics).

The SRAM clock pins are hung back last. Each gets a BUFx12 beside it, fed
from the nearest leaf or a net above it, whichever lands nearest the
registers' mean arrival (279.6 ps at SS in t4). All seven fell within 3 ps
of it, from 272.6 ps (``u_err`` write clock) to 282.0 ps (``u_wt``).

Read capture and the butterfly
------------------------------

On eco-2's sign-off extraction, the SRAM to read-capture paths had 462.6 ps
of setup slack at SS (``u_ws1.u_ram`` to ``u_ws.rd_data1[14]``) and 188.1 ps
of hold slack at FF. The SRAMs' read access ends well inside the cycle, so
these paths never lived on the skew, and clocking the read-capture branch
with the others costs them about the 40 ps by which it moves. The path
that did suffer was the next one, from ``u_ws.rd_data1[50]`` (launched at
336 ps) into the butterfly (captured at 247 ps), at -1.1 ps.
