Runs
====

Every run of the flow that decided something, in order. Slack is in ps at
SS for setup and at FF for hold, with placement parasitics before the clock
tree. Area is the design area that OpenROAD prints after the stage, which
counts the standard cells, the tap cells and the seven SRAMs but no fill. In
the final database of signoff-3 its 14,727 um2 are 10,799.5 um2 of standard
cells, 94.9 um2 of tap cells and 3,832.2 um2 of SRAMs. The rows of
signoff-1 and signoff-2 give sign-off's cell area instead, which holds the
standard cells alone. Where neither the record nor the history gives the
area, the row says so. Full-load power is that of the standard cells at TT
over the full-load window, from the final netlist and SPEF by the
power-ratios check, or, for a trial that stops before routing, the
placement estimate of ``scripts/power/estimate.tcl`` (marked "estimate").

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (um2)
     - full-load power (mW)
     - record
   * - place-1
     - a1dbf24
     - placement
     - -347
     - -85,220
     - -10
     - not routed
     - not routed
     - 13,634
     - not measured
     - ``place-1.rst``
   * - vt-1
     - ae275f4
     - placement
     - -146 (LVT, SLVT) / -173 (LVT, RVT, SLVT)
     - -28,803 / -46,743
     - -13 / -10
     - not routed
     - not routed
     - 13,906 / 14,091
     - not measured
     - ``vt-1.rst``
   * - place-2
     - 74691cf
     - placement
     - -98
     - -3,233
     - -13
     - not routed
     - not routed
     - 14,078
     - not measured
     - ``place-2.rst``
   * - place-3
     - 46cfa7c
     - placement
     - -8.4
     - -14
     - -13
     - not routed
     - not routed
     - 14,263
     - not measured
     - ``place-2.rst``
   * - cts-1
     - 74691cf (tree), older RTL
     - clock tree
     - -191
     - -8,443
     - +11.8
     - not routed
     - not routed
     - 14,505
     - not measured
     - ``cts-1.rst``
   * - route-1
     - 74691cf (tree), older RTL
     - detailed route, stopped at pass 1
     - -228 (global route)
     - -26,370
     - +9.5
     - 0
     - 2,109 after pass 1
     - 14,505
     - not measured
     - ``route-1.rst``
   * - place-4
     - 6412195
     - placement
     - +6.1
     - 0
     - -13
     - not routed
     - not routed
     - 14,244
     - not measured
     - ``place-2.rst``
   * - cts-2
     - 4a600ed
     - clock tree
     - -2.0
     - -2.0
     - +12.2
     - not routed
     - not routed
     - not recorded
     - not measured
     - ``cts-2.rst``
   * - route-2
     - 4a600ed
     - routed, filled, GDS
     - +81.8 (extracted)
     - 0
     - -40.4 (SS), -28.8 (FF)
     - 0
     - 2 (M4 spacing at the stacked SRAMs)
     - 14,767
     - not measured
     - ``route-2.rst``
   * - signoff-1
     - 4a600ed
     - sign-off by groups on route-2
     - -26.7 (sign-off, func, SS)
     - -370
     - +1.6
     - 0
     - 2
     - 10,840 (sign-off cell area)
     - not measured
     - ``signoff-1.rst``
   * - place-5
     - d99d8fd
     - placement (CI, fresh clone)
     - +6.8
     - 0
     - -13
     - not routed
     - not routed
     - 14,254
     - not measured
     - ``route-2.rst`` (the SRAM pairs stand 2.16 um apart)
   * - eco-1
     - 4a600ed (route-2's database)
     - ECO trial, detailed route stopped
     - -26.7 (read back), +10.2 repaired before routing
     - -370
     - +4.9 (FF)
     - not rerouted
     - 824,312 at 30% of the first pass
     - not recorded
     - not measured
     - ``eco-1.rst``
   * - cts-3
     - ad602b0
     - clock tree
     - +2.9
     - 0
     - +13.6
     - not routed
     - not routed
     - 14,725
     - not measured
     - ``route-3.rst``
   * - groute-3
     - ad602b0
     - global route with repair
     - -60.5 before, -8.2 after repair
     - -1,107 / -8.2
     - +10.0
     - 0
     - not routed
     - not recorded
     - not measured
     - ``route-3.rst``
   * - route-3a
     - ad602b0
     - detailed route with wide clock nets, killed (out of memory)
     - not timed
     - not timed
     - not timed
     - 0
     - 189 after pass 10
     - not recorded
     - not measured
     - ``route-3.rst``
   * - route-3b
     - 8f38b3b
     - detailed route
     - -5.6 (extracted)
     - -5.6
     - -0.9
     - 0
     - 0
     - not recorded
     - not measured
     - ``route-3.rst``
   * - eco-2
     - 1382507
     - ECO, routed again, filled, GDS
     - -1.1 (extracted)
     - -1.1
     - +2.8
     - 0
     - 0
     - 14,757
     - not measured
     - ``route-3.rst``
   * - signoff-2
     - 1382507
     - whole sign-off run on eco-2, recorded
     - -1.1 (sign-off, func, SS)
     - -1.1
     - +4.7
     - 0
     - 0
     - 10,830 (sign-off cell area)
     - 21.325
     - ``signoff-2.rst``
   * - cts-4
     - 1382507 with a trial block
     - clock tree (trial, not in the flow)
     - +2.9
     - 0
     - +10.0
     - not routed
     - not routed
     - not recorded
     - not measured
     - ``cts-4.rst``
   * - cts-5 (t4)
     - d80a4a0, tree stage alone
     - clock tree on the 3:2 die (trial, no repair)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - not measured
     - ``cts-5.rst``
   * - cts-5
     - d80a4a0
     - clock tree with repair
     - +2.9
     - 0
     - +13.2
     - not routed
     - not routed
     - 14,689
     - not measured
     - ``route-4.rst``
   * - groute-4
     - d80a4a0
     - global route with repair
     - -34.8 before, +13.4 after repair
     - -1,105 / 0
     - +9.4
     - 0
     - not routed
     - not recorded
     - not measured
     - ``route-4.rst``
   * - route-4
     - d80a4a0
     - detailed route
     - +16.3 (extracted)
     - 0
     - +2.9
     - 0
     - 0
     - not recorded
     - not measured
     - ``route-4.rst``
   * - cts-6
     - 8ec68e3
     - clock tree with repair
     - +2.3
     - 0
     - +14.4
     - not routed
     - not routed
     - not recorded
     - not measured
     - ``route-4.rst``
   * - route-5
     - 8ec68e3, clean checkout
     - detailed route (stopped before the ECO)
     - +15.2 (extracted)
     - 0
     - +1.0 (FF), -0.6 (SS)
     - 0
     - 0
     - not recorded
     - not measured
     - ``route-5.rst``
   * - cts-7 (20f6532)
     - 20f6532, clean checkout
     - global route with repair (stopped)
     - +12.3
     - 0
     - +10.1
     - 0
     - not routed
     - 14,694
     - not measured
     - ``cts-7.rst``
   * - cts-7 (b7eddb7)
     - b7eddb7, clean checkout
     - detailed route (stopped in the ECO)
     - +19.6 (extracted)
     - 0
     - -4.6 (FF), -0.9 (SS)
     - 0
     - 0
     - 14,699 (tree)
     - not measured
     - ``cts-7.rst``
   * - cts-7 (t1, t2)
     - 4448011, 9a19f44
     - clock tree, trials on the placed database of b7eddb7
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
     - not measured
     - ``cts-7.rst``
   * - signoff-3
     - 9a19f44, clean checkout (sign-off again at 0c65861)
     - ``make signoff``: GDS, views, sign-off, own checks
     - +27.3 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 0
     - 0
     - 14,727
     - 20.902
     - ``signoff-3.rst``
   * - rebuild-1
     - 211f997, clean checkout
     - ``make signoff``: GDS, views, sign-off, own checks
     - +23.6 (sign-off)
     - 0
     - +4.9 (sign-off)
     - not recorded
     - 0
     - not recorded
     - not measured
     - ``rebuild-1.rst``
   * - repeat-1
     - 9a19f44 (stages of signoff-3 run again)
     - place, tree, global route, detailed route and ECO, each once more
     - as signoff-3
     - as signoff-3
     - as signoff-3
     - 0
     - 0
     - as signoff-3
     - not measured
     - ``repeat-1.rst``
   * - cts-8 (t1 to t6)
     - trials on the placed database of signoff-3
     - global route with repair
     - +9.8 to +14.5
     - 0
     - +10.0 to +15.0 (FF)
     - 0
     - not routed
     - not recorded
     - not measured
     - ``cts-8.rst``
   * - signoff-4
     - 9db41aa, clean checkout, moved on to 4444e7e
     - ``make signoff``: GDS, views, sign-off, own checks
     - +11.5 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - 0
     - 10,812.1 (sign-off)
     - 20.968
     - ``signoff-4.rst``
   * - signoff-5
     - d42ebfb, clean checkout, moved on to f1fec43 (release 1.1)
     - ``make signoff``: GDS, views, sign-off, own checks
     - +11.5 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - 0
     - 10,812.1 (sign-off)
     - 20.968
     - ``signoff-5.rst``
   * - power-1
     - 02c94fb (the build of signoff-5)
     - power breakdown of the final netlist
     - as signoff-5
     - as signoff-5
     - as signoff-5
     - 0
     - 0
     - 10,812.1 (sign-off)
     - 20.968
     - ``power-1.rst``
   * - cts-9 (trial A)
     - trial on the placed database of signoff-5
     - global route with repair and power recovery
     - +4.7
     - 0
     - +14.2 (FF)
     - 0
     - not routed
     - not recorded
     - 18.76 (estimate)
     - ``cts-9.rst``
   * - cts-9 (trial B)
     - trial on trial A's tree
     - global route, stopped in design repair (RSZ-3006)
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - not recorded
     - not measured
     - ``cts-9.rst``
   * - hold-1
     - 02c94fb (the build of signoff-5)
     - re-timing of the routed database
     - +11.55 (sign-off's way)
     - 0
     - +0.16 (SS) / +1.33 (FF) flow, +7.83 (FF) sign-off
     - 0
     - 0
     - as signoff-5
     - as signoff-5
     - ``hold-1.rst``
   * - signoff-6
     - 22f7d7f, clean checkout, resumed at 686353f and c348b2d
     - ``make signoff``: GDS, views, sign-off, own checks
     - +18.9 (sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0
     - 10,654.1 (sign-off)
     - 18.839
     - ``signoff-6.rst``
   * - signoff-7
     - c63aaf1, fresh clone (release 1.2)
     - ``make signoff``: GDS, views, sign-off, own checks
     - +18.9 (sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0
     - 10,654.1 (sign-off)
     - 18.839
     - ``signoff-7.rst``
   * - spares-1
     - 04fa382, trials on signoff-7's global placement
     - spare groups placed by query (no legalization)
     - 
     - 
     - 
     - 
     - 
     - spares 103.9 of it
     - 
     - ``spares-1.rst``
   * - signoff-8
     - 04fa382 snapshot (trial of release 1.3)
     - ``make signoff``: GDS, views, sign-off (grid, drop and rebuilt failed), own checks
     - +20.3 (sign-off)
     - 0
     - +3.9 (sign-off)
     - 0
     - 0
     - 10,757.6 (sign-off)
     - 18.840
     - ``signoff-8.rst``
   * - eco-dry-1
     - 870bdae on signoff-8's final database
     - metal-only ECO of eight gates: frozen, equivalence, routing, DRC, LVS, timing
     - +20.3 (sign-off)
     - 0
     - +3.9 (sign-off)
     - 0
     - 0
     - unchanged
     - not run
     - ``eco-dry-1.rst``
   * - eco-2
     - 870bdae on the routed database of rebuild-1
     - flow ECO stage, changed nets routed alone: three rounds, 10 markers left, fell back (stopped there)
     - 
     - 
     - 
     - 
     - 10 markers
     - 
     - 
     - ``eco-2.rst``
   * - signoff-9
     - fafb736, fresh clone (release 1.3)
     - ``make signoff``: GDS, views, sign-off, own checks
     - +20.4 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 0
     - 0
     - 10,757.6 (sign-off)
     - 18.840
     - ``signoff-9.rst``
   * - eco-dry-2
     - fafb736 on signoff-9's final database
     - metal-only ECO of eight gates: the stage's own comparison failed on the supply nets; frozen, equivalence, routing, DRC, LVS, timing pass
     - +20.4 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 0
     - 0
     - unchanged
     - not run
     - ``eco-dry-2.rst``
   * - signoff-10
     - afa8a6a, fresh clone
     - detailed route, stopped in its first pass (tree skew 76.8 ps on global-route parasitics)
     - +7.1 (global route)
     - 0
     - +15.0 (global route)
     - 0
     - not finished (21,674 markers in the first pass)
     - 14,304 (placement)
     - not measured
     - ``signoff-10.rst``
   * - cts-10
     - 23dcceb on signoff-10's placed database
     - global route with the delay buffers for early registers
     - +8.6
     - 0
     - +15.0 (FF)
     - 0
     - not routed
     - 14,605 (tree stage)
     - not measured
     - ``cts-10.rst``
   * - signoff-11
     - 23dcceb, clone of signoff-10 (synthesis to placement kept)
     - ``make signoff``: GDS, views, sign-off (fails ``electrical``: slew on one net), own checks
     - +13.2 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 10,725.0 (sign-off)
     - 19.087
     - ``signoff-11.rst``
   * - signoff-12
     - 4b6deac, fresh clone
     - ``make signoff``: GDS, views, sign-off (fails only ``rebuilt``: the views were signoff-11's), own checks
     - +3.4 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 10,749.1 (sign-off)
     - 19.132
     - ``signoff-12.rst``
   * - signoff-13
     - 1002a25, fresh clone (release 1.4)
     - ``make signoff``: GDS, views, sign-off (SIGNOFF PASS), own checks; equal to signoff-12
     - +3.4 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 10,749.1 (sign-off)
     - 19.132
     - ``signoff-13.rst``
   * - eco-dry-3
     - a423c1c on signoff-13's final database
     - metal-only ECO of eight gates: the stage's own comparison failed on the supply nets; frozen, equivalence, routing, DRC, LVS, timing pass
     - +3.4 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - unchanged
     - not run
     - ``eco-dry-3.rst``
