eco-1: post-route repair tried on route-2
=========================================

The first version of the ECO stage ran on the routed database of route-2
(tree of commit 4a600ed) on four threads. It did two things that decided the
stage as it now stands.

Extraction
----------

The finish stage of route-2 had read setup +81.8 ps at SS on its own
extraction, where sign-off read -26.7 ps. Reading sign-off's SPEF of the same
layout into the flow's session gave exactly sign-off's figures, and a SPEF
written by the flow's own extraction and read back gave them too:

.. code-block:: text

   in-session at ss: setup WNS 81.8 TNS 0.0 ps, hold WNS -40.4 TNS -182.1 ps
   in-session at ff: setup WNS 270.3 TNS 0.0 ps, hold WNS -28.8 TNS -942.3 ps
   from SPEF at ss: setup WNS -26.7 TNS -370.1 ps, hold WNS 18.1 TNS 0.0 ps
   from SPEF at ff: setup WNS 183.2 TNS 0.0 ps, hold WNS 4.9 TNS 0.0 ps

So the parasitics that extract_parasitics annotates in the session are not
the ones it writes. The flow now gives the cut layers the kit's via
resistances, writes the SPEF and reads it back for each corner
(``flow/extract.tcl``). The hold misses of route-2's record were an artefact
of the same fault.

Repair and routing
------------------

On the read-back parasitics the stage found 35 slew misses and 41 setup
endpoints, inserted 11 buffers on 7 nets, resized 154 cells and added one
hold buffer, for setup +10.2 ps on its estimates. 153 cells were new or
resized and 435 nets were cleared for routing again. The detailed router then
took every net from its guide again, with the kept wires in its way:

.. code-block:: text

   [INFO DRT-0184] Done with 339537 vertical wires in 7 frboxes and 230772 horizontal wires in 5 frboxes.
       Completing 30% with 824312 violations.
       elapsed time = 00:05:17, memory = 27482.86 (MB).

The run was stopped there. The stage now clears every wire after the
incremental global route and routes the updated guides from scratch, which
costs a full detailed route, so it runs only when something misses.
