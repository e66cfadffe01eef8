route-4: the new tree once routed
=================================

The flow of commit d80a4a0 (the tree of the cts-5 record, on the 3:2 die)
was run from the placed database through detailed routing in the working
build. Each stage was judged before the next was started.

Tree and global route
---------------------

The tree stage printed, on the fitted estimate at SS:

.. code-block:: text

   Repaired tree clock at ss: 7518 sinks, insertion mean 265.7 max 290.6 ps, skew 47.1 ps
   Repaired tree clock slew at ss: worst 54.9 ps at clkbuf_split_1/A, 2 pins over 50 ps
   CTS timing at ss: setup WNS 2.9 TNS 0.0 ps, hold WNS 37.5 TNS 0.0 ps
   CTS timing at ff: setup WNS 199.6 TNS 0.0 ps, hold WNS 13.2 TNS 0.0 ps

Global routing had no overflow (18.3% of the resources used, M7 0.1%). On
its parasitics, which take the kit's layer capacitance, the clock came
about 44 ps later than on the fitted estimate, as the cts-5 record leads us
to expect, with the same skew:

.. code-block:: text

   Global-route timing at ss: setup WNS -34.8 TNS -1104.6 ps, hold WNS 24.3 TNS 0.0 ps
   Repaired global-route timing at ss: setup WNS 13.4 TNS 0.0 ps, hold WNS 35.2 TNS 0.0 ps
   Repaired global-route timing at ff: setup WNS 178.5 TNS 0.0 ps, hold WNS 9.4 TNS 0.0 ps
   Repaired global-route clock at ss: 7518 sinks, insertion mean 309.8 max 338.0 ps, skew 50.5 ps
   Repaired global-route clock slew at ss: worst 91.2 ps at clkbuf_split_1/A, 81 pins over 50 ps

Detailed route
--------------

The router converged in six passes (21,898, 2,200, 1,284, 30, 0 markers).
On the flow's extraction, read back through the SPEF:

.. code-block:: text

   Routed timing at ss: setup WNS 16.3 TNS 0.0 ps, hold WNS 6.1 TNS 0.0 ps
   Routed timing at ff: setup WNS 202.5 TNS 0.0 ps, hold WNS 2.9 TNS 0.0 ps
   Routed design rules: 3 slew, 0 capacitance misses

The own clock check on the same parasitics:

.. code-block:: text

   clock_tree ss func: core_clk insertion max 317.1 mean 279.7 ps, skew 60.8 ps over 7511 sinks (limits 350, 80): ok
   clock_tree ff func: core_clk insertion max 213.6 mean 184.4 ps, skew 46.7 ps over 7511 sinks (limits 350, 80): ok
   clock_tree tt func: clock slew worst 70.9 ps at u_ws.rd_data1[59]$_DFFE_PP_/CLK over 10239 tree pins, 17 over 60 ps: over

The fitted estimate held within 14 ps: the mean arrival at SS was 279.7 ps
routed against 265.7 ps on the tree stage's estimate, and the skew 60.8 ps
against 47.1 ps. All eight SRAM clock pins came between 282 and
291 ps, inside the registers' window (257.5 to 317.1 ps). The latest group
is still the read-capture branch (``u_cg_wsrd``, mean 302.9 ps), 14 ps
later than estimated.

=====================================  ==========  ==========
figure, sign-off extraction at SS      eco-2       route-4
=====================================  ==========  ==========
insertion, latest (ps)                 338.0       317.1
skew over all sinks (ps)               89.5        60.8
skew at FF (ps)                        60.6        46.7
SRAM clock pins (ps)                   248 to 324  282 to 291
clock slew at TT, worst (ps)           94.8        70.9
clock pins over 60 ps at TT            32          17
setup WNS, before the ECO (ps)         -5.6        +16.3
SRAM to read capture, setup (ps)       +462.6      +491.8
SRAM to read capture, hold at FF (ps)  +188.1      +187.9
read capture onwards, setup (ps)       -1.1        +16.3
=====================================  ==========  ==========

The read-capture branch is now clocked with the butterfly, so the path from
``u_ws.rd_data1`` into the butterfly has its margin back. The SRAM to
read-capture paths lost nothing, because the workspace SRAMs moved earlier
by about as much as the capture registers (from 321 to about 289 ps). Their
setup margin comes from the SRAMs' read access, which ends well inside the
cycle, and their hold margin from the same access time at FF.

Clock slew
----------

The 17 pins over 60 ps at TT are on two nets:

* The 16 read-capture registers of ``clknet_4_5__leaf_clk_wsrd`` (68.5 to
  70.9 ps). Their leaf buffer stood at (97, 96) um, at the tree builder's
  branch point, 34 um east of its registers in the bank channel. The slew
  at the buffer was 25.5 ps and 65.4 ps at the far register at SS, across
  13.3 fF of wire.
* The input of ``clkbuf_split_1`` on the ungated branch's root net
  (71.5 ps at SS). Its driver, a BUFx12, carries seven loads over about
  110 um (36.6 fF) and showed 44.7 ps at its own output.

The estimate had read 50.6 ps on the first net and 54.9 ps on the second, so
a net between buffers again came out about 30% above it. Commit 8ec68e3
moves every leaf buffer to the centre of its sinks and gives a BUFx24 to
any net between clock buffers that reads over 40 ps at a buffer input. This
route was not taken further. The database of d80a4a0 went on through the
ECO and sign-off in a clean checkout (see signoff-3).

The tree stage of 8ec68e3 (cts-6) moved 40 leaf buffers and gave five nets
a BUFx24 driver (the ungated root net at 56.2 ps, both ``u_cg_win`` and
``u_cg_wswr`` root nets, ``clknet_0_core_clk`` and one leaf feeding the
gates). On the fitted estimate it then read:

.. code-block:: text

   Repaired tree clock at ss: 7518 sinks, insertion mean 262.2 max 285.0 ps, skew 44.4 ps
   Repaired tree clock slew at ss: worst 46.6 ps at clkbuf_split_1/A, 0 pins over 50 ps
   CTS timing at ss: setup WNS 2.3 TNS 0.0 ps, hold WNS 30.1 TNS 0.0 ps
   CTS timing at ff: setup WNS 202.3 TNS 0.0 ps, hold WNS 14.4 TNS 0.0 ps
