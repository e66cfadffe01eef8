# IBDFE engine

`ibdfe` is one iterative block decision-feedback equalizer engine of a 60 GHz
single-carrier baseband, hardened as a flat ASAP7 block at 1.0625 GHz (941 ps
at SS, 0.63 V, 100 C). It takes a 512-symbol block (64 guard, 448 data),
transforms it with a memory-based radix-4 FFT, weights every bin with a
feedforward and a feedback weight, transforms back and slices with a two-tap
noise predictor, for one to three passes. Seven SRAMs hold the workspace, the
received spectrum, the weights and the previous pass's errors.

![layout](runs/layout.png)

The picture is the final DEF of run signoff-12 (commit 4b6deac), drawn by
`scripts/picture/layout_png.py`: the seven SRAMs outlined in grey with
their instance names, the standard-cell area shaded by the share of each
1.08 um tile that cells fill, the clock gates in red and the 60 spare-cell
groups as orange rings. Fill, tap cells and the supply grid are left out.

## Status

The design at the head of this repository is **signed off** as release 1.4
(commit 726c689, run signoff-13). `signoff run --release` on that commit
with the build of signoff-13 gave

```
SIGNOFF PASS ibdfe: 30 passed; not applicable: frozen, antenna, levels, faults
```

and every own check passed. The release holds the admission fix below,
which release 1.3 (commit 756fc59) lacks.

Since release 1.3 the design has changed in four ways:

- The stream ports judge a weight load complete from the cycle after its
  512th bin is taken. Before, a block whose samples waited through a load
  lost the grant to a load offered one cycle after the last bin, and was
  then equalized with the later weights. `test=admission` ends with that
  case (interface specification, Admission), and the bench passes it on
  the RTL in the tree.
- The locked limits plan 50,000 cells, so sign-off's `size` check allows
  75,000 synthesized cells, buffers and ties aside. The netlist has 73,465
  (78,823 in all) and passes.
- The tree stage gives registers that arrive over 20 ps before the mean a
  BUFx4 in front of their leaf (record cts-10). Without it the new
  placement's tree read 76.8 ps of skew on global-route parasitics, against
  80 allowed (record signoff-10).
- The flow's design repair holds every data net to 64 loads
  (`flow/kit.tcl`). In run signoff-11 a BUFx24 drove 110 inputs of the
  symbol FIFO's read multiplexer over a chain of M2 and M3 wire, and its far
  loads saw 347.7 ps of slew at FF against the kit's 320 ps, which failed
  sign-off's `electrical` check (record signoff-11). The limit is the
  flow's own; the constraints set none.

Two builds made the release. Signoff-12 ran `make signoff` in a fresh
clone of commit 4b6deac under `/var/cache`, at the Makefile's pinned thread
counts. Every check passed but `rebuilt`, which failed because the views in
that checkout were those of the build before (signoff-11). Signoff-12's
views were then committed (1002a25), and signoff-13, a `make signoff` of
that commit in another fresh clone, repeated signoff-12 byte for byte (the
final DEF, netlist and views) and gave

```
SIGNOFF PASS ibdfe: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
```

with every own check passing, in 2 h 18 min. Detailed routing ended with
no marker, and the ECO stage had nothing to repair. The worst data slew is
296.3 ps at SS. The setup margin is thin: +3.4 ps at SS on a read of the
workspace registers into the butterfly.

| target | limit | measured | run, commit |
|---|---|---|---|
| block period, three passes, back to back | 7,300 cycles | 7,205 | R12 |
| latency, last sample to last symbol | 7,800 cycles | 7,208 at one block every 8,650 cycles (`test=rotation`); 7,537 back to back | R12; back to back measured at the ports in `test=workload` with a probe added to the bench, on the RTL of afa8a6a |
| synthesized cells, buffers and ties aside (sign-off's `size`) | 75,000 (1.5 times the planned 50,000) | 73,465 (78,823 in all; 82,110 placed) | R12 |
| routed setup WNS, sign-off, every mode and corner | 0 | +3.4 ps (func, SS, `u_ws.rd_data0[34]` into the butterfly) | R12 |
| routed hold WNS, sign-off, every mode and corner | 0 | +10.3 ps (FF, `samples_data[77]` into `u_stream_in`) | R12 |
| data slew and capacitance (sign-off's `electrical`; neither Liberty nor the SDC limits fanout) | Liberty (320 ps, 23.04 fF) | 0 pins over: 296.3 ps at SS, 295.4 ps at FF; 14.5 fF at FF (signoff-11: 34 pins over at FF, 347.7 ps) | R12 |
| clock slew at TT, register and SRAM clock pins (sign-off) | 60 ps | 38.3 ps over 7,583 pins | R12 |
| clock slew at TT, every pin of the tree (own check; SS and FF reported) | 60 ps | 48.2 ps over 9,597 pins (51.2 at SS, 48.1 at FF) | R12, own check |
| `core_clk` insertion delay at SS, all sinks with the SRAM clock pins | 350 ps | 334.1 ps over 7,511 sinks | R12, own check |
| `core_clk` skew over the same sinks, SS and FF, both modes | 80 ps | 74.2 ps (SS), 49.6 ps (FF) | R12, own check |
| lockup-latch crossings of chain 0 in `shift`, setup and hold at SS and FF | 0 | setup over 4.5 ns, hold over 4.9 ns (the paths into the latches, within one clock: +19.0 ps at FF) | R12, own figures |
| router markers, DRC, LVS | 0, pass, pass | 0 (router and sign-off's checker), pass (59 of 294 windows), pass (metal traced to the cells' pins; no device extraction on this kit) | R12 |
| gate-level simulation, equivalence (netlist and RTL), crossings, structure | pass | pass (24 runs; both equivalence checks; five crossing items) | R12 |
| static IR drop | 2% | 0.91% (6.37 mV on VSS, estimate) | R12 |
| power of `test=workload` at TT (sign-off, SRAMs included) | | 60.38 mW (estimate: typical-only SRAM model) | R12 |
| standard-cell power at full load, TT (release 1.2) | 19.29 mW | 19.132 mW (release 1.3: 18.840 mW) | R12, own check |
| standard-cell power, idle and one pass, against release 1.1 | 1.663 mW, 6.822 mW | 1.361 mW, 6.108 mW | R12, own check |
| standard-cell power, idle and one-pass against full load | 15%, 50% | 7.1%, 31.9% | R12, own check |
| multiplier operand toggles while the unit is idle | 0 | 0 on 821 operand bits (`test=idle`, `test=onepass`) | R12, own check |
| hand-off views read into a test top (abstract against the DEF, port slack against the budgets at SS and FF) | pass | pass at SS and FF | R12, own check |
| hand-off views equal to those of an earlier build (`[[rebuilt]]`) | equal, Liberty within 1% | pass: signoff-13's views equal signoff-12's, which are committed, byte for byte | signoff-13 |
| flops behind clock gates | 90% | 98.5% (7,465 of 7,581) | R12, own check |
| SLVT share of cells | 25% | 6.2% (5,118 of 82,110) | R12, own check |
| spare cells: count and share of the cell area | 700 to 1,000, 1.5% | 930 in 60 groups (1.13% of 82,110 cells), 105.1 um2 (0.98%) | R12, own check |
| spare cells: distance from any cell (a control register) to a complete group | 20 um (15 um) | 17.5 um (12.7 um) | R12, own check |
| metal-only ECO dry run: frozen, equivalence with the resynthesized RTL, routing, DRC, LVS, timing | pass | pass on release 1.4's build (8 gates on spares, 23 nets rerouted, 0 cells moved), sign-off run on the stage's outputs; the stage's own DEF comparison stops on the supply nets (open) | eco-dry-3 (release 1.4), eco-dry-1, eco-dry-2 |
| flow ECO stage routing its changed nets alone, judged on run time and unchanged wires | faster than a whole route | open: did not converge in eco-2 or in signoff-11 and fell back to the whole route; signoff-12 had nothing to repair | eco-2, signoff-11 |
| outline 3:2 at 54% utilization | 3:2, 54% | die 200.88 x 133.92 um (26,901.8 um2, 1.500), core 194.4 x 129.6 um (1.500), 53.88% at the floorplan | R12, own check |
| pins, macros, chains against the floorplan | pass | pass (349 pins, 7 SRAMs, 16 chains) | R12, own check |
| scan chains | 16 | 16 of 473 or 474 flops; shift simulation passes, every flop and latch in the order of the chain order view | R12, own check |
| four-state reset simulation | no unknown control output | pass | R12, own check |
| RTL coverage, lines and branches | 90%, 90% | 99.6%, 99.0% | R12, also in CI |
| mutants, all and control | 26 of 30, 14 of 20 | 100%, 80% (the survivors are discussed in the verification plan) | R12, also in CI |

R12 is run signoff-12, whose flow and sign-off inputs are those of commit
4b6deac; signoff-13 (commit 1002a25, release 1.4) gave the same figures. SRAM timing and power rest on the kit's typical-only SRAM views
(timing derated by 10%), so every figure that includes an SRAM is an
estimate. Run names refer to the records in `runs/`.

Weak points of release 1.4: setup at SS has 3.4 ps to spare (signoff-11:
13.2 ps), and the tree's skew at SS 5.8 ps (74.2 against 80; signoff-11:
64.6). The latest sink is a register 14 um from the rest of its leaf, whose global route
came out longer than in signoff-11. The fanout limit splits wide nets at
placement with small buffers, and 835 pins were over 320 ps on the first
global-route estimate until the repair there mended them (record
signoff-12).

Also open: the flow ECO stage's routing of changed nets did not converge in
eco-2 or in signoff-11 (30, 15 and 16 markers in three rounds, 52 minutes)
and fell back to the whole route; the metal-only stage stops at its own
DEF comparison on the supply nets (records eco-dry-2 and eco-dry-3); and
sign-off's DRC samples 59 of 294 windows. The metal-only dry run
(`make eco-dry`, `tests/cases/eco_dry`) was made at release 1.3 (commit
756fc59, on the builds of signoff-8 and signoff-9) and run again from
commit a423c1c on release 1.4's build (record eco-dry-3).

## Releases

| release | commit | run | `signoff run --release` | own checks | contents |
|---|---|---|---|---|---|
| 1.4 | 726c689 | signoff-13 | SIGNOFF PASS, 30 passed | all passed | admission fix, fanout limit in the flow |
| 1.3 | 756fc59 | signoff-9 | SIGNOFF PASS, 30 passed | all passed | spare cells, metal-only ECO stage |
| 1.2 | d3848e8 | signoff-7 | SIGNOFF PASS, 30 passed | all passed | full-load power 8% under release 1.1 |
| 1.1 | e9a6263 | signoff-5 | SIGNOFF PASS, 30 passed | all passed | clock slew of release 1.0 closed |
| 1.0 | 211f997 | signoff-3 | SIGNOFF PASS, 30 passed | clock slew of `u_cg_wswr` open (74.1 ps at TT) | first release, not signed off |

Releases 1.1 to 1.4 are signed off. Each release commit holds its views,
its `runs/signoff.csv` and the record of its run; those of release 1.4 are
the ones in the tree. A
rebuild of release 1.0 (record rebuild-1) did not repeat its views, because
the tree stage's `optimize_mirroring` did not repeat itself (record
repeat-1).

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
`.ci/run` calls it with an empty HOME. It passed on clean checkouts of
the release 1.4 commit 726c689 in 20 min 21 s and of commit 3534212 (the
same flow) in 19 min 51 s beside the build of signoff-13, and earlier on clean checkouts of the flows of releases 1.3
(fafb736, 18 min 56 s), 1.2 (aad86c3, 18 min 30 s) and 1.1 (e9a6263,
21 min 57 s).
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
35 to 50 minutes and up to 25 GB at its eight threads (runs signoff-4,
signoff-6, signoff-11 and signoff-12: 42 minutes, 25.3 GB at peak), so two builds on one machine must not route at
once. When the ECO stage repairs cells, its changed-net routing has so far
not converged, and it routes the whole design again after three rounds
(52 and 44 minutes in signoff-11).

The stages up to global routing repeat exactly at the pinned thread counts
(four up to the clock tree, eight from global routing on): record repeat-1
ran each stage of release 1.0's build a second time and compared the DEF,
and found the one step that did not repeat (`optimize_mirroring`, now left
out), and the tree and global route of signoff-11 repeated record cts-10.
Detailed routing has not always repeated: signoff-9 took one marker more
than signoff-8 in its first pass and then went its own way, with views
within 0.16% of each other, while signoff-13 repeated signoff-12's markers
pass by pass and its final DEF, netlist and views byte for byte. The release run's `[[rebuilt]]` check compares
the views that it builds with the committed ones.
