cts-7: stronger clock drivers and wide clock nets in halves
===========================================================

Route-5 (commit 8ec68e3) left twelve clock pins over the 60 ps allowed at TT,
all of them inputs of leaf buffers at the far end of nets between buffers
that had read under 40 ps on the tree stage's estimate. This record covers
the three flows that followed. Each ran as ``make signoff`` in a clean
checkout of its commit (build folders release4, release5 and release6),
at four threads up to the clock tree and eight from global routing on.

Commit 20f6532 (flow of 8be1d47)
--------------------------------

The tree stage gave five nets a BUFx24 (estimate over 40 ps at a buffer
input). After global routing with repair:

.. code-block:: text

   Repaired global-route clock slew at ss: worst 68.4 ps at clkbuf_1_0__f_core_clk/A, 52 pins over 50 ps

The run was stopped before detailed routing, to make room for the next
commit; its placed database was byte-identical to release5's.

Commit b7eddb7: drivers from 30 ps, twice
-----------------------------------------

The strong-driver pass of the tree stage now takes nets over 30 ps (30 ps
read 1.8 times, the worst ratio of route-5, is 54 ps) and runs again after
the SRAM clock buffers are hung on the nets above their leaves. It gave 16
drivers a BUFx24, then 3 more. The ECO stage gained a routed check: a clock
net with a pin over 55 ps at SS gets a BUFx24 driver there. The tree stage's
estimate was unchanged in skew (44.1 ps at SS, worst slew 46.2 ps), and the
routed design read, on the flow's extraction:

.. code-block:: text

   Repaired global-route clock slew at ss: worst 81.5 ps at clkbuf_4_14_0_clk_wswr/A, 25 pins over 50 ps
   Routed timing at ss: setup WNS 19.6 TNS 0.0 ps, hold WNS -0.9 TNS -0.9 ps
   Routed timing at ff: setup WNS 186.0 TNS 0.0 ps, hold WNS -4.6 TNS -4.6 ps
   Routed clock net clknet_0_clk_wswr: 73.2 ps at clkbuf_4_14_0_clk_wswr/A, no stronger driver

The router converged in eight passes (21,456, 2,459, 1,385, 55, 3, 1, 1,
0 markers). The run was stopped in its ECO stage, once the cause below was
clear.

Cause: ``clknet_0_clk_wswr`` drives all 16 BUFx12 leaf buffers of
``u_cg_wswr`` across 38 x 40 um from one BUFx24 at (73.4, 97.1) um. With
the same placement and the same tree, the global router of 20f6532 had
given this net under 55 ps and the router of b7eddb7 81.5 ps; the routed
73.2 ps shows that a stronger driver cannot hold such a net under the limit
on every route. The ECO check found it and had no stronger cell to give.

Commit 4448011 and 9a19f44: wide nets in halves
-----------------------------------------------

A net of eight or more buffers whose loads span over 40 um, with a BUFx24
driver already, is split by location into two halves, and the far half
gets a BUFx24 of its own fed from the driver's input net, so that the depth
stays the same. Trials ran the tree stage on release5's placed database:

=====================================  ==========  ===========  ==========  ==========================
tree, estimate at SS                   mean (ps)   latest (ps)  skew (ps)   worst slew (ps)
=====================================  ==========  ===========  ==========  ==========================
b7eddb7                                262.7       285.5        44.1        46.2, 0 pins over 50
t1: halves at their centres            266.3       290.0        48.6        64.5 at clkbuf_half_4/A,
                                                                            9 pins over 50
t2: t1, below a clock gate both        263.8       285.5        44.1        45.8, 0 pins over 50
halves' buffers beside the old driver
=====================================  ==========  ===========  ==========  ==========================

In t1 the far-half buffer of ``clknet_0_clk_win`` stood 30 um from its
feed, the output of the ``u_cg_win`` gate, which is a weak driver: its
input read 64.5 ps, and the ``u_cg_wswr`` and ``u_cg_win`` branches came
15 to 18 ps later. Below a gate, t2 keeps both buffers beside the old
driver; below a buffer each still stands at the centre of its half. Seven
nets were split (``clknet_0_core_clk_regs``, ``clknet_0_clk_wswr``,
``clknet_3_6__leaf_clk_wlane``, ``clknet_0_clk_win``,
``clknet_3_0__leaf_clk_wfb``, ``clknet_0_clk_sout``,
``clknet_1_1__leaf_clk_slane``). t2 is commit 9a19f44, whose clean-checkout
run gave the same tree figures and, after global routing with repair:

.. code-block:: text

   Repaired global-route timing at ss: setup WNS 12.2 TNS 0.0 ps, hold WNS 32.3 TNS 0.0 ps
   Repaired global-route timing at ff: setup WNS 182.5 TNS 0.0 ps, hold WNS 8.4 TNS 0.0 ps
   Repaired global-route clock at ss: 7518 sinks, insertion mean 306.1 max 344.1 ps, skew 63.3 ps
   Repaired global-route clock slew at ss: worst 68.4 ps at clkbuf_1_0__f_core_clk/A, 16 pins over 50 ps
   Repaired global-route clock slew over 50 ps: 67.9 ps at clkbuf_4_14_0_clk_wswr/A on clknet_half_2

Global-route parasitics read clock arrivals about 44 ps late against the
routed tree (route-4), and slew about 1.1 times the routed figure
(b7eddb7: 81.5 ps at global route, 73.2 ps routed at the same pin). The
east column of ``u_cg_wswr`` is still the slowest branch input: its half
hangs 22 um east of the gate, across the whole 40 um height of the column.

Commit 9a19f44 routed
---------------------

The router converged in eight passes (21,818, 2,293, 1,320, 35, 1, 1, 0
markers; about an hour, slower than b7eddb7's 50 minutes). On the flow's
extraction, before the ECO:

.. code-block:: text

   Routed timing at ss: setup WNS 17.2 TNS 0.0 ps, hold WNS 28.2 TNS 0.0 ps
   Routed timing at ff: setup WNS 179.7 TNS 0.0 ps, hold WNS -0.4 TNS -0.4 ps
   Routed clock net clknet_leaf_0_core_clk: 58.8 ps at u_cg_wsrd.u_icg/CLK, driver clkbuf_leaf_0_core_clk to BUFx24_ASAP7_75t_SL
   Routed clock net clknet_half_2: 73.9 ps at clkbuf_4_14_0_clk_wswr/A, no stronger driver

Halving the load did not help the east column of ``u_cg_wswr``. A timing
session on the routed database with the ECO stage's SPEF at SS shows why:

.. code-block:: text

   pin u_cg_wswr.u_icg/GCLK         slew   34.9 arrival  223.0
   pin clkbuf_half_2/Y              slew   20.5 arrival  252.8
   pin clkbuf_4_8_0_clk_wswr/A      slew   47.1 arrival  265.6
   pin clkbuf_4_14_0_clk_wswr/A     slew   73.4 arrival  276.0
   Net clknet_half_2: pin capacitance 7.24-9.62 fF, wire capacitance 17.88 fF

The BUFx24 leaves its output at 20.5 ps into 27.5 fF; the other 53 ps come
from the wire itself, about 60 um from (73, 97) um to the top of the column
at (95, 118) um, over 2.2 kOhm of segment resistance in all. Neither a
stronger driver nor fewer loads can shorten that wire. The east column needs
a buffer at its own centre, fed over the 22 um from beside the gate, with
the rest of the branch given the same depth; that is a fourth attempt and was
not run.
