route-2: the pipelined design routed
====================================

The tree of cts-2 (commit 4a600ed) went through global and detailed routing
on eight threads, and the finish stage filled it, streamed the GDS and
extracted it.

Global routing had no overflow on any layer, with 42.6% of M2 and 32.4% of
M3 in use and 506,863 um of wire. With global-route parasitics setup was
-33.8 ps at SS (TNS -960 ps) and hold +1.8 ps at FF, close enough to start
the detailed route.

=========  ==========
iteration  violations
=========  ==========
0          12,806
1          1,785
2          1,237
3          54
4 to 64    2
=========  ==========

The two that stayed are the same fault twice:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_ws3.u_ram net:u_ws2.rdata\[0\]
     bbox = (106.9740, 110.1600) - (106.9980, 110.2080) on Layer M4
   violation type: Metal Spacing
     srcs: inst:u_ws1.u_ram net:u_ws0.rdata\[0\]
     bbox = (91.8640, 110.1600) - (91.8880, 110.2080) on Layer M4

Each workspace pair was stacked with no gap, and the lower SRAM's
``rd_out[0]`` pin lies on its top edge, within M4 spacing of the upper
SRAM's obstruction. No route can clear a pin that sits there, so the
floorplan now stands the two SRAMs of a pair one 2.16 um step apart (which
keeps their pins on track). That takes a new run from the floorplan on.

Extracted at the finish stage, in the flow's own mode:

.. code-block:: text

   Final timing at ss: setup WNS 81.8 TNS 0.0 ps, hold WNS -40.4 TNS -182.1 ps
   Final timing at ff: setup WNS 270.3 TNS 0.0 ps, hold WNS -28.8 TNS -942.3 ps

Setup gained 115 ps on global routing, but hold, repaired to +10 ps on
placement estimates in the tree stage, now misses on the scan inputs' first
flops, on the sample inputs' load registers and on SRAM write-data pins
(``u_rx.u_ram/wd_in[60]`` -19.5 ps). Sign-off's own extraction, in its
func and shift modes, found hold met (+1.6 ps at FF) but setup short by
26.7 ps (signoff-1), so the repair that the routed database needs is an ECO
stage on sign-off's parasitics, which is not written yet.
