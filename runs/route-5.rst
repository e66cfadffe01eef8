route-5: leaf buffers among their registers, routed
====================================================

``make signoff`` was started in a clean checkout of commit 8ec68e3 and
stopped after detailed routing, once the routed clock had been read, to
free the machine for the run of 8be1d47 (signoff-3). A clean checkout of
d80a4a0 (the route-4 flow) had been stopped in its ECO for the same reason.
Both reproduced the working build stage for stage: the placed databases of
d80a4a0 were byte-identical, and the tree and global-route reports of each
stage agreed line for line.

The router converged in six passes (22,035, 2,324, then down to 30 and 0
markers). On the flow's extraction:

.. code-block:: text

   Routed timing at ss: setup WNS 15.2 TNS 0.0 ps, hold WNS -0.6 TNS -0.6 ps
   Routed timing at ff: setup WNS 191.8 TNS 0.0 ps, hold WNS 1.0 TNS 0.0 ps
   Routed design rules: 3 slew, 0 capacitance misses

The own clock check on the same parasitics:

.. code-block:: text

   clock_tree ss func: core_clk insertion max 309.9 mean 278.5 ps, skew 58.6 ps over 7511 sinks (limits 350, 80): ok
   clock_tree ff func: core_clk insertion max 207.8 mean 186.7 ps, skew 39.4 ps over 7511 sinks (limits 350, 80): ok
   clock_tree tt func: clock slew worst 71.8 ps at clkbuf_4_14_0_clk_wswr/A over 10239 tree pins, 12 over 60 ps: over

Moving the leaf buffers to their registers cured the register pins: the
read-capture registers, at up to 70.9 ps in route-4, are now under 60 ps,
and no register or SRAM clock pin is among the twelve over 60 ps at TT. The
slew moved up one level instead, to the inputs of leaf buffers at the far
end of the nets that feed them:

* six leaf buffers of ``u_cg_wswr`` (67.4 to 71.8 ps at TT),
* the leaf buffers of ``u_cg_mem`` in the west column, on
  ``clknet_3_2_0_clk_mem``, which drives 17 leaf buffers and two SRAM
  buffers from (26, 102) to (56, 125) um (driver 36.9 ps at SS, far end
  68.0 ps),
* ``clkbuf_split_1``, fed across 110 um of the ungated root net (65.7 ps at
  SS, down from 71.5 ps with the BUFx24 driver).

These nets had read under 40 ps on the tree stage's estimate, so they were
not given a stronger driver, and nets between buffers again came out 1.5 to
1.8 times their estimate. Commit 8be1d47 moves a far split buffer halfway
to its feed; the other nets are listed in signoff-3.

The arrivals by gate at SS spread less than in route-4: the earliest group
mean is ``u_cg_sout`` at 260.8 ps and the latest ``u_cg_wsrd`` at 303.6 ps,
and the eight SRAM clock pins came from 283 to 295 ps.
