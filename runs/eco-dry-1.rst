eco-dry-1: dry run of the metal-only ECO stage
==============================================

``make eco-dry DRY_START=<final database of signoff-8> THREADS=4`` made the
late fix of ``tests/cases/eco_dry`` on a scratch copy of the final database
of run signoff-8, the trial build of release 1.3's flow, whose build equals
the candidate's in everything but the finish stage's supply connection of
the spares (see signoff-8). The released RTL and the candidate's views are
unchanged, and this layout is not released.

The change
----------

The fix makes a read of the write-only ``CONTROL`` register end in an
error, and adds a term to the sample port's gate enable in the sequencer.
The change file gives it as eight gates on register pins, with two cuts
and two joins. The stage mapped every gate to a spare of its function:

=======================  ========  =====================  ===============  ================  =================
gate                     function  spare                  place (um)       to its pins (um)  to its loads (um)
=======================  ========  =====================  ===============  ================  =================
``control_take``         nor3      ``spare_g54_nor3_0``   169.020, 9.720   4.80              new gate
``control_index``        nor2      ``spare_g54_nor2_0``   168.696, 9.720   2.07              new gate
``control_read_n``       nand3     ``spare_g54_nand3_0``  168.696, 9.990   4.95              new gate
``control_select_n``     nand2     ``spare_g54_nand2_0``  168.372, 9.990   6.84              new gate
``control_error_old_n``  inv       ``spare_g54_inv_0``    168.156, 9.990   6.73              new gate
``control_error``        oai21     ``spare_g26_oai21_0``  162.432, 12.960  13.20             13.20
``sample_gate_old_n``    inv       ``spare_g11_inv_0``    61.614, 121.230  7.52              new gate
``sample_gate``          nand3     ``spare_g11_nand3_0``  62.154, 121.230  10.50             7.80
=======================  ========  =====================  ===============  ================  =================

The first distance is from the spare to the centroid of the existing pins
that the gate connects, the second to the farthest existing pin that it
drives. A gate marked "new gate" drives only other new gates, which stand
in its own group, but for ``control_error`` in ``spare_g26``, about 6.5 um
from ``spare_g54``. The oai21 is an extra of control groups and came from
``spare_g26``, 13.2 um from the register that it drives, since the small
control group ``spare_g54`` beside the register block has none.

Routing
-------

The stage rerouted 23 nets: the 8 new nets, the 12 nets that lost or
gained a pin and the tie nets of the three groups used. Every other net,
every cell and both supplies were compared with the start net by net and
were unchanged (82,214 nets, 424,521 components, 351 pins). The first
round left one router marker on a changed net, a corner-spacing error on
M3 between ``_000919_`` (rerouted) and ``_005079_`` (held). The second
round, with a keepout over it, was clean.

.. code-block:: text

   ECO round 1: 1 router markers on changed nets
   ECO round 2: 0 router markers on changed nets
   ECO compare: nets 82214 compared, 0 differ, 0 added
   Layers with changed shapes: V1 M1 V2 M2 V3 M3 V4 M4 V5 M5 V6 M6 M7

The changed shapes lie on M1 to M7 and V1 to V6. M1 changed only where
the router reached the spares' pins, whose shapes are the cells' own.

Verdicts
--------

``signoff run signoff/ibdfe_eco_dry.toml --only frozen,equiv,structure,routing,drc,lvs,timing``
gave

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 253 s
   PASS  equiv        6 of 6 items passed, 238 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  routing      6 of 6 items passed, 738 s
   PASS  drc          3 of 3 items passed, 641 s
   PASS  lvs          7 of 7 items passed, 360 s
   PASS  slack        42 of 42 items passed, 225 s
   SIGNOFF PARTIAL ibdfe_eco_dry (not signed off): 14 passed

and passed electrical, parasitics, corners, clocks, exceptions, constrained
and sdc as well. The frozen check kept ports, clock tree, base layers,
placement, pins, pin order and outline, and counted 0 cells added,
removed, resized or moved and 23 nets rerouted. Equivalence was proved
against a synthesis of the patched RTL. The spare-cell check passed on the
result with 8 spares in use, two groups (``spare_g11`` and ``spare_g54``)
no longer complete, and the worst distance to a complete group at 32.5 um,
which it prints and does not judge on a database with spares in use.

Timing
------

Sign-off's worst slack is that of the start: setup +20.3 ps (func, SS)
and hold +3.9 ps (func, FF). At the two changed registers, from the flow's
extraction in one session for each database:

===============================  ======  =================  ===============  ================  ==============
endpoint                         corner  setup, start (ps)  setup, ECO (ps)  hold, start (ps)  hold, ECO (ps)
===============================  ======  =================  ===============  ================  ==============
``u_apb_regs.response_error`` D  SS      416.9              345.8            87.9              103.3
``u_apb_regs.response_error`` D  FF      672.2              636.8            40.4              45.4
``u_sequencer.enable_sin`` D     SS      207.0              162.9            63.2              69.5
``u_sequencer.enable_sin`` D     FF      314.9              294.7            25.2              17.2
===============================  ======  =================  ===============  ================  ==============

Time and what was not run
-------------------------

The whole target took 36.8 minutes on a loaded machine: synthesis of the
patched RTL, the stage (19.3 minutes, two routing rounds at four threads),
the spare-cell check and sign-off (12.3 minutes). Bench, gate simulation,
power and the drop were not run, because the patched RTL changes a read
that the released testbench checks (see the case's notes). Sign-off's DRC
ran on its sample of 59 of the die's 294 windows, and whether these hold
the changed wires was not established. The stage's own router check
around every changed net was clean.
