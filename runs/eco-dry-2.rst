eco-dry-2: dry run of the metal-only ECO stage on the release build
===================================================================

``make eco-dry DRY_START=<final database of signoff-9> THREADS=4`` repeated
the dry run of record eco-dry-1 on a scratch copy of the final database of
signoff-9, release 1.3's own build, whose spares get their supplies as they
are placed. The stage mapped the same eight gates to the same spares,
rerouted the same 23 nets and met the same corner-spacing marker in its
first round, which the second round cleared. Its timing equals the
start's (setup +20.4 ps at SS, hold +3.5 ps at FF on the flow's
extraction). It took 16.9 minutes.

A miss of the stage
-------------------

The stage then stopped at its own comparison with the start:

.. code-block:: text

   ECO compare: nets 82216 compared, 2 differ, 0 added (first: VDD)
   ECO compare: specialnets 2 compared, 0 differ, 0 added
   ECO compare: components 424521 compared, 0 differ, 0 added
   ECO: unchanged nets differ or routing left violations

``flow/spares.tcl`` connects the spares' supply pins as ordinary pins of
``VDD`` and ``VSS``, so the start's DEF lists those 1,838 pins under NETS
as well as under SPECIALNETS (``( * VDD )``). The stage builds its result
from a DEF, and the DEF reader takes them as special pins, so the result
lists them under SPECIALNETS alone. The connections are the same, and no
wire differs, but the stage compares the DEF entries and stops. In the
build of eco-dry-1, whose spares had no supplies, the two supply nets had
no NETS entry, and the comparison passed.

The fix is to mark the spares' supply pins special when they are
connected, as ``global_connect`` does, or to compare the supply nets by
their connections. Either changes the flow or the stage and is left to the
next release.

Sign-off of the result
----------------------

Since the stage writes every output before its comparison, sign-off ran on
them as on eco-dry-1 (``signoff run signoff/ibdfe_eco_dry.toml --only
frozen,equiv,structure,routing,drc,lvs,timing``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 195 s
   PASS  equiv        6 of 6 items passed, 207 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  routing      6 of 6 items passed, 558 s
   PASS  drc          3 of 3 items passed, 506 s
   PASS  lvs          7 of 7 items passed, 272 s
   PASS  slack        42 of 42 items passed, 165 s
   SIGNOFF PARTIAL ibdfe_eco_dry (not signed off): 14 passed

The timing group's other checks passed as well, and the spare-cell check
passed with 8 spares in use. Because the stage itself failed, this dry run
is a miss of the stage, not of the layout.
