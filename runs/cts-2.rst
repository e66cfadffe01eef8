cts-2: clock gates moved to their registers
===========================================

The first tree on the pipelined design (commit 6412195) missed both limits
at SS, although its setup and hold were met:

.. code-block:: text

   clock_tree ss func: core_clk insertion max 367.6 mean 334.4 ps, skew 90.0 ps over 7511 sinks (limits 350, 80): over
     earliest u_slicer.sym_data_q[31]$_DFFE_PP_/CLK, latest u_weighting.lanes[0].u_lane.b_i[0]$_DFFE_PP_/CLK

The placer had left every clock gate beside its enable logic near the middle
of the die, up to 120 um from the registers that it clocks:

==================  =====  ================  ====================
gate                sinks  gate at (um)      centre of sinks (um)
==================  =====  ================  ====================
``u_cg_wlane[0]``   762    (103.8, 96.1)     (42.6, 39.1)
``u_cg_wfb``        843    (127.3, 75.3)     (69.7, 20.8)
``u_cg_sout``       1,121  (147.3, 83.7)     (175.2, 30.6)
``u_cg_fft``        2,675  (131.2, 95.6)     (113.0, 74.9)
==================  =====  ================  ====================

The branches below the weighting gates therefore ran the whole distance at
their leaf level. The stage now moves every gate to the centre of its sinks
before the tree is built, so that the distance is carried by the tree above
the gates, where the builder balances it. The enables are registered a cycle
ahead, so the longer enable wires cost nothing.

=======================  ======  ======
figure at SS             cts-1   cts-2
=======================  ======  ======
insertion max (ps)       367.6   349.2
insertion mean (ps)      334.4   328.9
skew (ps)                90.0    53.2
setup WNS (ps)           +3.5    -2.0
hold WNS at FF (ps)      +10.4   +12.2
=======================  ======  ======

Both limits are met at every corner and mode, but the insertion has less
than 1 ps to spare. The routed figures are in the route record.
