route-1: first global and detailed route
========================================

The route stage took the database of cts-1 (with the SLVT tree) through
global and detailed routing. Signals route on M2 to M7 and clock nets on M5
to M7, as the tree was estimated. Nothing goes above M7, which the top
level keeps for its M8 and M9. Every layer has the kit's 25% capacity
reduction. ASAP7 has no antenna rules, so antenna repair was skipped.

Global route
------------

Global routing had no overflow on any layer at the first attempt, so no
layer setting or channel blockage was needed. The congestion report file
stays empty when nothing overflows.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              547972        232075           42.35%             0 /  0 /  0
   M3              727549        247284           33.99%             0 /  0 /  0
   M4              558476         64173           11.49%             0 /  0 /  0
   M5              575973         30020            5.21%             0 /  0 /  0
   M6              406247         36931            9.09%             0 /  0 /  0
   M7              406492           399            0.10%             0 /  0 /  0
   Total          3222709        610882           18.96%             0 /  0 /  0

The wire is 476,276 um long, 78% of it on M2 and M3.

With global-route parasitics the slack was:

======  =================  ===============  ================
corner  setup WNS (ps)     setup TNS (ps)   hold WNS (ps)
======  =================  ===============  ================
SS      -228.0             -26,370          38.2
FF      82.0               0                9.5
======  =================  ===============  ================

Setup at SS is 37 ps worse than with placement parasitics after the tree
(-191.1 ps), on the same long paths of the old RTL. Hold at FF
went from 11.8 to 9.5 ps, still above zero.

Detailed route
--------------

Detailed routing ran on 8 threads at about 23 GB. Each pass took about
10 minutes.

====  ==========
pass  violations
====  ==========
0     18,661
1     2,109
====  ==========

The run was stopped after the second pass, because the RTL it carried had
been superseded by the re-pipelined one (route-2), so its final violation
count, routed timing and GDS were never produced.

The finish stage (fill, final database, DEF, netlist and GDS) was tried on
the unrouted database of cts-1 to bring up the streaming. It placed 291,058
fillers of all three flavours (each flavour has its own implant, so the
placer wants fillers of every one), and KLayout merged the kit's cells with
the four SRAM macros left empty, as allowed for the fake macros.
