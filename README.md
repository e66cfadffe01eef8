# IBDFE engine

`ibdfe` is one iterative block decision-feedback equalizer engine of a 60 GHz
single-carrier baseband, hardened as a flat ASAP7 block at 1.0625 GHz (941 ps
at SS, 0.63 V, 100 C). It takes a 512-symbol block (64 guard, 448 data),
transforms it with a memory-based radix-4 FFT, weights every bin with a
feedforward and a feedback weight, transforms back and slices with a two-tap
noise predictor, for one to three passes. Seven SRAMs hold the workspace, the
received spectrum, the weights and the previous pass's errors.

![layout](runs/layout.png)

The picture is the final DEF of run signoff-9 (commit fafb736), drawn by
`scripts/picture/layout_png.py`: the seven SRAMs outlined in grey with
their instance names, the standard-cell area shaded by the share of each
1.08 um tile that cells fill, the clock gates in red and the 59 spare-cell
groups as orange rings. Fill, tap cells and the supply grid are left out.

## Status

The design is **signed off** at release 1.3, which adds spare cells and a
metal-only ECO stage to release 1.2 with the RTL, outline and targets
unchanged. One `make signoff` in a fresh clone of commit fafb736 (run
signoff-9), left as it was until the run ended, built the design from the
RTL to the GDS with no router marker, wrote the views, ran the whole
`signoff` command and every own check, and gave

```
SIGNOFF PASS ibdfe: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
```

with every own check passing and `signoff/pending` empty. Its views equal
those committed from the trial build of run signoff-8 (LEF and chain order
exactly, Liberty within 0.16%).

Release 1.3 places 59 groups of spare gates (919 cells with their tie
cells, 1.1% of the cells and 1.0% of their area) by query over the
standard-cell area, tied low, fixed and held from every optimizer, so that
a late fix can be made in the metal and via layers alone (records
spares-1 and signoff-8). A scripted stage, `make eco-metal`, maps a change
file of new gates, cuts and joins to the nearest free spares, routes only
the nets that changed and keeps every other wire (specification, Spare
cells and metal-only fixes). Its dry run made a late fix of eight gates in
the register block and the sequencer on a copy of the final database of
signoff-8, and passed sign-off's frozen check (base layers, placement,
pins and outline kept), equivalence with the resynthesized RTL, routing,
DRC, LVS and timing (record eco-dry-1). Repeated on the release build
(record eco-dry-2), the same fix passed the same sign-off checks, but the
stage stopped at its own comparison with the start, since the spares'
supply pins are written in the start's DEF as ordinary pins as well. The
flow's own ECO stage routes its changed nets the same way, but in its one
trial the rounds did not converge and it fell back to routing the whole
design (record eco-2). Both items are open.

| target | limit | measured | run, commit |
|---|---|---|---|
| block period, three passes, back to back | 7,300 cycles | 7,205 | R9 |
| latency, last sample to last symbol | 7,800 cycles | 7,208 | R9 |
| routed setup WNS, sign-off, every mode and corner | 0 | +20.4 ps (func, SS, `weights_valid` into `u_stream_in`) | R9 |
| routed hold WNS, sign-off, every mode and corner | 0 | +3.8 ps (FF, `scan_in[8]` into a scan input of the butterfly) | R9 |
| clock slew at TT, register and SRAM clock pins (sign-off) | 60 ps | 30.5 ps over 7,583 pins | R9 |
| clock slew at TT, every pin of the tree (own check; SS and FF reported) | 60 ps | 38.2 ps over 9,561 pins (41.9 at SS, 38.1 at FF) | R9, own check |
| `core_clk` insertion delay at SS, all 7,511 sinks with the SRAM clock pins | 350 ps | 316.2 ps | R9, own check |
| `core_clk` skew over the same sinks, SS and FF, both modes | 80 ps | 55.5 ps (SS), 35.0 ps (FF) | R9, own check |
| lockup-latch crossings of chain 0 in `shift`, setup and hold at SS and FF | 0 | setup over 4.5 ns, hold over 4.8 ns (the paths into the latches, within one clock: +21.4 ps at FF) | R9, own figures |
| data slew, capacitance, fanout | Liberty, SDC | pass | R9 |
| router markers, DRC, LVS | 0, pass, pass | 0 (router and sign-off's checker), pass (59 of 294 windows), pass (metal traced to the cells' pins; no device extraction on this kit) | R9 |
| gate-level simulation, equivalence (netlist and RTL), crossings, structure | pass | pass (24 runs; both equivalence checks; five crossing items) | R9 |
| static IR drop | 2% | 0.94% (6.58 mV, estimate) | R9 |
| power of `test=workload` at TT (sign-off, SRAMs included) | | 60.09 mW (estimate: typical-only SRAM model) | R9 |
| standard-cell power at full load, TT (release 1.2) | 19.29 mW | 18.840 mW (release 1.1: 20.968 mW) | R9, own check |
| standard-cell power, idle and one pass, against release 1.1 | 1.663 mW, 6.822 mW | 1.342 mW, 6.006 mW | R9, own check |
| standard-cell power, idle and one-pass against full load | 15%, 50% | 7.1%, 31.9% | R9, own check |
| multiplier operand toggles while the unit is idle | 0 | 0 on 821 operand bits (`test=idle`, `test=onepass`) | R9, own check |
| hand-off views read into a test top (abstract against the DEF, port slack against the budgets at SS and FF) | pass | pass at SS and FF | R9, own check |
| hand-off views equal to those of an earlier build (`[[rebuilt]]`: LEF, Liberty at SS and FF, chain order) | equal, Liberty within 1% | equal (4 of 4; Liberty within 0.16%) | R9 against signoff-8 |
| flops behind clock gates | 90% | 98.5% (7,465 of 7,581) | R9, own check |
| SLVT share of cells | 25% | 5.4% (4,464 of 82,323) | R9, own check |
| spare cells: count and share of the cell area | 700 to 1,000, 1.5% | 919 in 59 groups (1.12% of 82,323 cells), 103.9 um2 (0.97%) | R9, own check |
| spare cells: distance from any cell (a control register) to a complete group | 20 um (15 um) | 17.5 um (12.5 um) | R9, own check |
| metal-only ECO dry run: frozen (base layers, placement, pins, outline), equivalence with the resynthesized RTL, routing, DRC, LVS, timing | pass | pass (8 gates on spares, 23 nets rerouted, 0 cells moved) | eco-dry-1, eco-dry-2 on the release build: sign-off passes, the stage's own DEF comparison stops on the supply nets (open) |
| flow ECO stage routing its changed nets alone, judged on run time and unchanged wires | faster than a whole route | open: did not converge in its one trial and fell back to the whole route | eco-2 |
| outline 3:2 at 54% utilization | 3:2, 54% | die 200.88 x 133.92 um (26,901.8 um2, 1.500), core 194.4 x 129.6 um (1.500), 54.09% at the floorplan | R9, own check |
| pins, macros, chains against the floorplan | pass | pass (349 pins, 7 SRAMs, 16 chains) | R9, own check |
| scan chains | 16 | 16 of 473 or 474 flops; shift simulation passes, every flop and latch in the order of the chain order view | R9, own check |
| four-state reset simulation | no unknown control output | pass | R9, own check |
| RTL coverage, lines and branches | 90%, 90% | 99.6%, 99.0% | R9, also in CI |
| mutants, all and control | 26 of 30, 14 of 20 | 100%, 80% (the survivors are discussed in the verification plan) | R9, also in CI |

R9 is run signoff-9, the `make signoff` of release 1.3 (below), whose flow
and sign-off inputs are those of commit fafb736. SRAM timing and power
rest on the kit's typical-only SRAM views (timing derated by 10%), so
every figure that includes an SRAM is an estimate. Run names refer to the
records in `runs/`.

## Release 1.3

Release 1.3 takes its flow and sign-off inputs from commit fafb736 (run
signoff-9), with that run's `runs/signoff.csv` and record added on top. It
adds the spare cells (`flow/spares.tcl`, checked by
`scripts/checks/spare_cells.tcl` in `make signoff`), the metal-only ECO
stage (`make eco-metal`, with its dry run `make eco-dry` and the
configuration `signoff/ibdfe_eco_dry.toml`) and the flow ECO stage's
routing of changed nets. Every target of release 1.2 is held, and the
spares add only their leakage (0.001 mW at full load).

Release 1.3 is commit 756fc59. On its checkout, with the build of
signoff-9,

```
signoff run signoff/ibdfe.toml --release -D flow=<the build of signoff-9>
```

gave

```
SIGNOFF PASS ibdfe: 30 passed; not applicable: frozen, antenna, levels, faults
```

with the lock compared, the views equal to the committed ones (`rebuilt`)
and the figures equal to `runs/signoff.csv` (`record`). Every own check of
signoff-9 passed, so release 1.3 is signed off.

Open in release 1.3: the flow ECO stage's routing of changed nets did not
converge in its one trial (record eco-2) and falls back to the whole
route; on the release build the metal-only stage stops at its own DEF
comparison on the two supply nets (record eco-dry-2), which marking the
spares' supply pins special would cure; the dry run's bench was not run,
since its patched RTL changes a read that the released testbench checks;
and sign-off's DRC samples 59 of 294 windows, which were not shown to hold
the dry run's changed wires.

## Release 1.2

Release 1.2 takes its flow and sign-off inputs from commit c63aaf1 (run
signoff-7), with that run's `runs/signoff.csv` and record added on top.
Its own target is the standard-cell power at full load, 19.29 mW at TT,
8% under release 1.1's 20.968 mW, with idle and one-pass power not above
release 1.1's 1.663 and 6.822 mW (`scripts/checks/power_target.sh`, run by
`make signoff`). Every other target is held as in release 1.1.

Release 1.2 is commit d3848e8. On its checkout, with the build of
signoff-7,

```
signoff run signoff/ibdfe.toml --release -D flow=<the build of signoff-7>
```

gave

```
SIGNOFF PASS ibdfe: 30 passed; not applicable: frozen, antenna, levels, faults
```

with the lock compared, the views equal to the committed ones (`rebuilt`)
and the figures equal to `runs/signoff.csv` (`record`). Every own check of
signoff-7 passed, so release 1.2 is signed off.

## Release 1.1

Release 1.1 is commit e9a6263. Its flow and sign-off inputs are those of run
signoff-5 (those of commit f1fec43) with that run's `runs/signoff.csv`, and
on its checkout, with the build of signoff-5,

```
signoff run signoff/ibdfe.toml --release -D flow=<the build of signoff-5>
```

gave

```
SIGNOFF PASS ibdfe: 30 passed; not applicable: frozen, antenna, levels, faults
```

with the lock compared, the views equal to the committed ones (`rebuilt`)
and the figures equal to `runs/signoff.csv` (`record`). Every own check of
that run passed, so release 1.1 is signed off.

## Release 1.0

Release 1.0 is commit 211f997 (run signoff-3). `signoff run --release` on
it gave SIGNOFF PASS (30 passed), but one own check was open, the clock
slew of the east column of `u_cg_wswr` (74.1 ps at TT, limit 60), so it was
not signed off. A rebuild of it (record rebuild-1) did not repeat its views
and failed `rebuilt`: the tree stage's `optimize_mirroring` did not repeat
itself (record repeat-1).

## Hand-off views

`make views` writes the views of the final database into `build/flow/views/`:
the GDS, a LEF abstract, Liberty models of `func` at SS and FF, the netlist,
the parasitics of each corner, the SDC of `func` and `shift` for the top
level, the scan chain list and the chain order view (`ibdfe_chains.txt`,
every scan flop and lockup latch of the 16 chains in shift order with its
clock). The abstract, the two models and the chain order are committed under
`views/`, and sign-off checks that a fresh build gives the same
(`[[rebuilt]]` in `signoff/ibdfe.toml`). `make views-trial` reads them into a
test top as a new user would. The integration notes (`doc/integration.rst`)
give the outline, pins, supply connection, clock arrivals, budgets, resets,
scan and what was not checked.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, verification plan, model report |
| `rtl/` | the RTL, one module per file; `rtl/models/` the SRAM simulation models |
| `model/` | the bit-exact reference model, the vector generator and the workspace replay |
| `tests/` | `tb/` the top-level testbench, `unit/` unit benches, `cases/` generated vectors |
| `constraints/` | the SDC by clock and interface, for `func`, `shift` and the flow; `views/` for the hand-off models |
| `flow/` | synthesis settings and the OpenROAD stages |
| `scripts/` | the flow's CI checks, the project's own checks, the views trial and the pictures |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `views/` | the committed LEF abstract, Liberty models and chain order view |
| `runs/` | the run table, run records, `signoff.csv` and the layout pictures |

## Tools

The project needs the `signoff` command installed on this machine (the
project's sign-off), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with its slang frontend, Verilator, Icarus Verilog, KLayout with its
Python module (`$PYTHON_EXE`, for the pictures) and Python 3 with NumPy, all
on the PATH.

## Test

```
make ci
```

runs the model's self-checks and the workspace replay, `signoff run
--only lock,design,bench,coverage,mutants`, the flow through placement with
its checks (unconstrained endpoints, constraints that match nothing, macro
legality, supply connections, floorplan and scan targets), `signoff run
--early` on the placed database and the own checks of the placed design.
`.ci/run` calls it with an empty HOME. It passed on a clean checkout of
commit fafb736 (the flow of release 1.3) in 18 min 56 s beside the release
run of release 1.3, after failing on 0d2a6d1, whose spares had no supplies
at placement (record signoff-8), on one of
commit aad86c3 (the flow and views of release 1.2) in 18 min 30 s beside
the release run of release 1.2, on one of release 1.1 (commit e9a6263) in
21 min 57 s beside the `--release` sign-off
run, on one of c8ca0ff in 16 min 56 s beside two flow builds, and on one of
c70cc8e in 15 min 53 s with the machine otherwise idle.
`build/` is where everything is built; make it a link to a cache folder if
the checkout is small.

## Sign-off

```
make signoff
```

rebuilds the design from the RTL to the GDS (synthesis, floorplan, scan,
grid, placement, clock tree, global route with repair and power recovery,
detailed route, the post-route ECO and the finish stage), writes the
hand-off views, runs the
whole `signoff` command with `--record`, and then the own checks: gated
flops and SLVT share, clock insertion, skew and slew over every clock pin at
SS, TT and FF in both modes, floorplan, pins and chains, the scan shift
simulation, the four-state reset simulation, the standard-cell power ratios,
the power targets of release 1.2, the spare cells, the idle operand check, the trial of the
views, the power figures and the slack of the lockup-latch and read-capture
paths, three own checks at a time. It fails if any of them fails. Only SIGNOFF PASS from the command,
with every own check passing, signs the design off. Detailed routing takes
35 to 45 minutes and up to 25 GB at its eight threads (runs signoff-4 and
signoff-6), so
two builds on one machine must not route at once.

Every stage repeats exactly at the pinned thread counts (four up to the
clock tree, eight from global routing on): record repeat-1 ran each stage
of release 1.0's build a second time and compared the DEF, and found the one
step that did not repeat (`optimize_mirroring`, now left out). The release
run's `[[rebuilt]]` check compares its views with those of an earlier build.
