route-3: repair at global route, and the post-route ECO
=======================================================

The flow was run again from the floorplan (commits ad602b0 to 1382507, RTL unchanged
since 6412195), with the workspace pairs 2.16 um apart, the SRAM clock
buffers two levels above their nearest leaf, and the new routing stages.

Clock tree
----------

With the SRAM buffers one level above their leaf, the two workspace SRAMs
whose pins lie 29 and 32 um from any leaf came 365 ps after the clock at SS.
Two levels up they came at 336 to 338 ps. On placement parasitics the tree
then read, in both modes:

.. code-block:: text

   clock_tree ss func: core_clk insertion max 358.4 mean 321.6 ps, skew 68.7 ps over 7511 sinks (limits 350, 80): over
     earliest u_err.u_ram/rclk, latest u_slicer.lanes[0].u_lane.z_q[15]$_DFFE_PP_/CLK
   clock_tree ff func: core_clk insertion max 232.3 mean 205.3 ps, skew 42.6 ps over 7511 sinks (limits 350, 80): ok

The placement estimate takes every clock wire at M5's resistance, and
route-2's routed tree had a mean arrival of 271 ps at SS against 329 ps
estimated, so the insertion limit is judged on the routed design.

Global route
------------

The tree had setup +2.9 ps at SS and hold +13.6 ps at FF. Global routing had
no overflow, and on its parasitics setup fell to -60.5 ps. The worst path ran
from a workspace read-data register (clocked at 346 ps) through the
butterfly's 16-bit ripple adder, with one MAJ output on a 23.6 fF detour.
Repair on the global-route parasitics then gave:

=====================  ===============  ===============
figure                 before repair    after repair
=====================  ===============  ===============
setup WNS at SS (ps)   -60.5            -8.2
setup TNS at SS (ps)   -1,107           -8.2
hold WNS at FF (ps)    +0.8             +10.0
slew misses            10               0
=====================  ===============  ===============

It inserted 17 buffers on 9 slew nets, resized 597 cells and added 185
buffers for setup, and 106 hold buffers.

Detailed route
--------------

The first detailed route (route-3a) also gave every clock net that spans
more than 40 um a double-width rule, to bring the clock slew at the far
registers under 60 ps at TT. Its markers fell slowly and then stalled:

.. code-block:: text

   22913, 3269, 2518, 543, 388, 340, 299, 222, 210, 204, 189

It was killed by the kernel's out-of-memory handler in the eleventh pass,
because a second route (route-3b, the same database without the rule) had
been started beside it and each took 24 to 27 GB. Route-3b converged:

.. code-block:: text

   21794, 2348, 1487, 46, 2, 2, 0
   Routed with 0 violations

So the rule is dropped, and the clock slew at TT is judged again at
sign-off. Only one detailed route may run at a time on this machine.

ECO
---

On the flow's extraction (read back through the SPEF) the routed design
read:

.. code-block:: text

   Routed timing at ss: setup WNS -5.6 TNS -5.6 ps, hold WNS 11.0 TNS 0.0 ps
   Routed timing at ff: setup WNS 173.7 TNS 0.0 ps, hold WNS -0.9 TNS -1.0 ps
   Routed design rules: 4 slew, 0 capacitance misses

The ECO stage repaired one slew net (two buffers), seven setup endpoints and
47 hold endpoints (43 buffers at a 5 ps margin), and routed the design again
from the updated guides.
The second route converged like the first (21,499, 2,627, 1,413, 30, 3, 3,
0 markers), and the result read:

.. code-block:: text

   ECO timing at ss: setup WNS -1.1 TNS -1.1 ps, hold WNS 7.5 TNS 0.0 ps
   ECO timing at ff: setup WNS 173.0 TNS 0.0 ps, hold WNS 2.8 TNS 0.0 ps
   ECO design rules: 0 slew, 0 capacitance misses

The one endpoint left runs from ``u_ws.rd_data1[50]``, on the read-capture
branch at 336 ps, to the butterfly's ``y_im[1][35]`` at 247 ps, through
cells that are all SLVT already, so a threshold swap on the routed database
cannot mend it. A repair_timing run limited to threshold swaps also stopped
with a crash in its last-gasp phase. The miss is left for the next tree,
whose read-capture branch must come earlier.

Clock tree once routed
----------------------

On the extracted parasitics the tree is faster than estimated, and the
insertion limit is met, but the skew is not:

.. code-block:: text

   clock_tree ss func: core_clk insertion max 338.0 mean 282.9 ps, skew 89.5 ps over 7511 sinks (limits 350, 80): over
     earliest u_err.u_ram/rclk, latest u_ws.rd_data1[17]$_DFFE_PP_/CLK
     SRAM clock pins (ps): u_err.u_ram/rclk 248, u_err.u_ram/wclk 249, u_rx.u_ram/clk 255, u_wt.u_ram/clk 256, u_ws2.u_ram/clk 321, u_ws0.u_ram/clk 321, u_ws3.u_ram/clk 324, u_ws1.u_ram/clk 324
   clock_tree ff func: core_clk insertion max 221.2 mean 180.7 ps, skew 60.6 ps over 7511 sinks (limits 350, 80): ok

Arrivals at SS on the final SPEF, grouped by clock gate (read with
report_arrival in a separate OpenROAD session on the final database), show
where the skew comes from:

=====================  =====  =====  =====  =====  =================================
branch                 sinks  min    mean   max    delay buffers above the gate
=====================  =====  =====  =====  =====  =================================
``u_cg_mem`` SRAMs     7      248.5  252.5  255.6  none
``u_cg_mem``           730    263.8  276.0  285.7  none
``u_cg_sout``          1,121  264.7  268.3  276.6  none
``u_cg_wlane[0]``      762    264.9  271.8  275.8  none
``u_cg_wfb``           843    268.3  275.4  280.1  none
``u_cg_reg``           132    275.3  278.0  280.4  2
``u_cg_fft``           2,675  278.7  288.2  301.3  none
``u_cg_sin``           111    280.2  286.5  303.6  3
ungated registers      37     288.2  297.1  310.5  3
``u_cg_pred``          398    293.3  295.2  297.6  3
``u_cg_win``           146    295.1  299.7  302.4  4
``u_cg_wswr``          142    297.0  302.6  309.2  4
``u_cg_slane[0]``      262    297.7  305.8  335.1  3
``u_cg_wsrd``          144    317.5  324.5  338.0  4
``u_cg_wsrd`` SRAMs    8      320.7  322.5  324.4  4
=====================  =====  =====  =====  =====  =================================

The tree builder balanced the gates by delay buffers above them on its
placement estimates, and once routed the three gates behind the shared
fourth buffer (``u_cg_win``, ``u_cg_wswr``, ``u_cg_wsrd``) come 25 to 50 ps
after the others. ``u_cg_slane[0]`` has a mean of 306 ps but a far leaf at
335 ps, the same long leaf nets that break the clock slew. Two levels above
their leaf suits the far workspace SRAMs but leaves the three SRAMs of
``u_cg_mem`` 15 ps before their earliest register. The feed level should be
chosen for each SRAM from its arrival, and the read-capture branch, which
carries the latest registers, should be pulled in. Sign-off read 94.8 ps of
clock slew at TT on 27 pins (worst ``u_core_rst.stage2``), against 81 ps on
21 pins for route-2, so the tree also needs shorter leaf nets.

==========================  =========  =========
figure                      route-2    route-3
==========================  =========  =========
sign-off setup, SS (ps)     -26.7      -1.1
sign-off hold (ps)          +1.6       +4.7
endpoints missing setup     30         1
data slew misses            35         0
clock slew at TT (ps)       81         94.8
router markers              2          0
insertion at SS (ps)        not run    338.0
skew at SS (ps)             not run    89.5
==========================  =========  =========
