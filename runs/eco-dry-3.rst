eco-dry-3: dry run of the metal-only ECO stage on the build of release 1.4
==========================================================================

``make eco-dry DRY_START=<final database of signoff-13> THREADS=4``, from
commit a423c1c, repeated the dry run of records eco-dry-1 and eco-dry-2 on
a scratch copy of the final database of signoff-13, release 1.4's own
build. It took about 25 minutes beside a CI run.

The stage mapped the same eight gates to the same spares as in eco-dry-2
(groups 52, 26 and 11) and rerouted the same 23 nets. Its first routing
round left 5 markers on the changed nets and the second none. Its timing on
the flow's extraction equals the start's:

.. code-block:: text

   ECO round 1: 5 router markers on changed nets
   ECO round 2: 0 router markers on changed nets
   ECO compare: nets 81993 compared, 2 differ, 0 added (first: VDD)
   ECO compare: specialnets 2 compared, 0 differ, 0 added
   ECO compare: components 424455 compared, 0 differ, 0 added
   ECO compare: pins 351 compared, 0 differ, 0 added
   ECO timing at ss: setup WNS 3.4 TNS 0.0 ps, hold WNS 36.7 TNS 0.0 ps
   ECO timing at ff: setup WNS 166.9 TNS 0.0 ps, hold WNS 10.0 TNS 0.0 ps
   ECO: unchanged nets differ or routing left violations

The stage stopped at its own comparison on the two supply nets, the miss
of record eco-dry-2: the start's DEF lists the spares' supply pins under
NETS as well as under SPECIALNETS, and the result lists them under
SPECIALNETS alone. That miss is still open, so ``make eco-dry`` ends with
an error on this build as on release 1.3's.

The stage writes its outputs before the comparison, and sign-off ran on
them as in eco-dry-2 (``signoff run signoff/ibdfe_eco_dry.toml --only
frozen,equiv,structure,routing,drc,lvs,timing``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 193 s
   PASS  equiv        6 of 6 items passed, 204 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  routing      6 of 6 items passed, 540 s
   PASS  drc          3 of 3 items passed, 469 s
   PASS  lvs          7 of 7 items passed, 269 s
   PASS  slack        42 of 42 items passed, 179 s
   SIGNOFF PARTIAL ibdfe_eco_dry (not signed off): 14 passed

Setup is +3.4 ps and hold +10.3 ps, as on the start. The timing group's
other checks passed as well. The spare-cell check passed
with 8 spares in use (58 of 60 groups still complete), so its distance
limits were not applied.
