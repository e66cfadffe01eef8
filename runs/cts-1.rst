cts-1: first clock tree on the full design
==========================================

The clock tree stage was brought up on a copy of the placed database of the
RTL before re-pipelining (placed setup WNS near -250 ps at SS), so its setup
figures say little about the final design. What it settles is the tree
itself: the core_clk tree with its twelve clock gates kept as they are, and
the eight SRAM clock pins on the register tree.

The stage takes the SRAM clock pins off their gated nets, builds the tree,
hangs the pins back on the read-capture branch (``u_cg_wsrd``, for
``u_ws0`` to ``u_ws3``) and the memory-interface branch (``u_cg_mem``, for
``u_rx``, ``u_wt`` and both pins of ``u_err``), reads the constraints again
with the tree built, and repairs setup, then hold with a 15 ps margin, at
both corners. Clock wires are estimated with M5's resistance and capacitance.
The figures below are those of the clock-tree check, which takes the late
rising arrival of core_clk at every register clock pin and at the eight SRAM
clock pins (6,168 sinks), so the skew holds no derate spread.

First run
---------

The first tree used LVT buffers (BUFx4, BUFx8, BUFx12), and each SRAM pin
was connected straight to the leaf net whose driver was nearest to it.

.. code-block:: text

   clock_tree ss func: core_clk insertion max 410.0 mean 362.6 ps, skew 95.1 ps over 6168 sinks (limits 350, 80): over
     earliest u_slicer.done$_SDFF_PN0_/CLK, latest u_ws2.u_ram/clk

Two things were wrong. Every branch was balanced to the transform's branch
(``clk_fft``, 2,021 sinks, four to five buffer levels below its gate), so
the mean insertion alone was 363 ps. On top of that path there are about
40 ps at the port, three levels to reach the gates and 25 to 30 ps in the
gate itself. The SRAMs then came 30 to 50 ps after the registers of their
leaf. An SRAM clock pin is a large load, and the nearest leaf driver stood
up to 28 um away (``u_ws2``: 75 ps of slew and 26 ps of wire at the pin).

Fix
---

We build the tree from SLVT buffers of the same sizes, which took about
50 ps off every path. The tree is a few hundred cells among about 80,000,
so the SLVT share barely moves. Larger sink clusters and one cluster for all
gates at the top were tried as well, and were slower. Each SRAM clock pin
now gets a BUFx12 of its own, placed 3 um beside the pin and fed from the
net above the nearest leaf, so that it sits at the same depth as the leaf's
registers.

.. code-block:: text

   clock_tree ss func: core_clk insertion max 341.4 mean 311.0 ps, skew 66.0 ps over 6168 sinks (limits 350, 80): ok
     SRAM clock pins (ps): u_err.u_ram/rclk 321, u_err.u_ram/wclk 321, u_rx.u_ram/clk 333, u_wt.u_ram/clk 333, u_ws3.u_ram/clk 338, u_ws1.u_ram/clk 339, u_ws2.u_ram/clk 341, u_ws0.u_ram/clk 341
   clock_tree ff func: core_clk insertion max 214.9 mean 194.9 ps, skew 41.1 ps over 6168 sinks (limits 350, 80): ok

Results
-------

Slack is in ps with placement parasitics after the stage's repair and
detailed placement. Setup is at SS and hold at FF unless noted.

==============================  ==============  ==================
figure                          first run       with the fix
==============================  ==============  ==================
insertion max at SS             410.0           341.4
insertion mean at SS            362.6           311.0
skew at SS                      95.1            66.0
insertion max at FF             245.9           214.9
skew at FF                      58.8            41.1
delay buffers from balancing    18              16
setup WNS at SS                 -185.3          -191.1
setup TNS at SS                 -20,866         -8,443
setup WNS at FF                 113.3           106.8
hold WNS at SS                  29.9            23.5
hold WNS at FF                  9.3             11.8
hold buffers                    3,702           3,067
cell area (um2), utilization    14,468, 61%     14,505, 62%
stage runtime (4 threads)       8 min           24 min
==============================  ==============  ==================

The func and shift modes give the same tree figures, because the clock
paths are the same cells and wires. The limits are met with 9 ps of
insertion and 14 ps of skew to spare at SS, but the plan's 300 and 60 ps
are not. The latest sinks are now the workspace SRAMs, so the next
step, if the margin is needed, is to feed their buffers one level higher.

Hold ends at 11.8 ps at FF against the 15 ps asked of repair, because the
final legalization moves some cells. The setup repair took most of the
second run (16 minutes against 3), as it worked through 705 failing
endpoints on the old RTL, and ended at -191 ps (worst endpoint
``u_apb_regs.block_count[31]``). That is for the re-pipelined RTL to
settle, not the tree.

What was not checked: clock slew has no limit in the SDC, so the check's
slew part only ran on a test constraint. The tree was judged with
placement parasitics; the routed figures are in the route record.
