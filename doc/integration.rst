Integration notes
=================

The engine is delivered as a flat hard block, ``ibdfe``, with its GDS, a LEF
abstract, Liberty models at SS and FF, the netlist, the parasitics and the
constraints. The baseband places 28 copies and feeds them in turn. This page
lists what the top level must do for a copy to work as specified.

Clocks
------

``core_clk`` and ``apb_clk`` enter on the south edge and are asynchronous to
each other. The block's port budgets count from the mean arrival of
``core_clk`` at the block's port registers. The sample distributor and the
demapper must balance their own registers to that arrival, which the hand-off
gives for each corner. Balancing them to another figure moves the difference
straight into the port budgets: a distributor that launches 50 ps later than
the block's registers take the clock leaves 50 ps less for the input paths
inside the block, and a demapper that captures 50 ps later eats 50 ps of the
symbol outputs' hold margin.

The arrivals below come from the sign-off timing of the routed design at the
commit that the README names (run signoff-2). They are estimates until the
design is signed off.

======  ============================  ============================
corner  ``core_clk`` mean arrival     ``apb_clk`` mean arrival
======  ============================  ============================
SS      264 ps                        58 ps
TT      203 ps                        44 ps
FF      169 ps                        37 ps
======  ============================  ============================

Sources and sinks
-----------------

The front end must deliver each block with the guard first: block positions
0 to 63 are the guard and 64 to 511 the data. The channel estimator delivers
the 512 bins of a weight load in order, bin 0 first.

After ``core_rst_n`` the engine takes the next sample beat as sample 0 of a
block and the next weight beat as bin 0 of a load. The front end and the
channel estimator must therefore abandon any partial block or load when the
engine is reset and start again at those boundaries. The demapper must
discard any partial block of symbols that it received before the reset.

Resets
------

``core_rst_n`` must be held low for at least 16 ``core_clk`` cycles and
4 ``apb_clk`` cycles, and ``apb_rst_n`` for at least 4 cycles of each clock.
Either may be asserted at any time. The block synchronizes both.

Physical
--------

Samples and weights enter on the west edge, symbols leave on the east edge,
and APB, clocks, resets and scan are on the south edge. The block uses M1 to
M7 for signals. Its supply pins are M7 straps, on which the top level's M8
straps land. M8 and M9 over the block belong to the top level.
