# IBDFE engine

`ibdfe` is one iterative block decision-feedback equalizer engine of a 60 GHz
single-carrier baseband, hardened as a flat ASAP7 block at 1.0625 GHz (941 ps
at SS, 0.63 V, 100 C). It takes a 512-symbol block (64 guard, 448 data),
transforms it with a memory-based radix-4 FFT, weights every bin with a
feedforward and a feedback weight, transforms back and slices with a two-tap
noise predictor, for one to three passes. Seven SRAMs hold the workspace, the
received spectrum, the weights and the previous pass's errors.

![layout](runs/layout.png)

The picture is the final GDS of run signoff-3 (commit 9a19f44), metal M2 to
M7 (M2 blue, M3 green, M4 orange, M5 red, M6 violet, M7 brown), drawn by
`scripts/picture/layout_png.py`; the brown bands are the M7 supply straps.

## Status

The design is **not signed off**: sign-off passes, and one own check is
open. `make signoff` in a clean checkout of commit 9a19f44 (run signoff-3)
built the design from the RTL to the GDS with no router marker and ran the
whole `signoff` command, which failed only on two rows of the pending list
under which nothing failed any more. With those rows removed (commit
0c65861, which changes no input of any flow stage), `make signoff` in the
same checkout rebuilt nothing and gave

```
SIGNOFF PASS ibdfe: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
```

Every own check passed except one, which stays in `signoff/pending`:

- clock slew at TT is 74.1 ps (limit 60) at the inputs of six leaf buffers
  of the `u_cg_wswr` branch, at the far end of one 60 um clock net whose
  wire alone adds 53 ps. Every register, clock gate and SRAM clock pin is
  under 60 ps: sign-off's clock check, which reads those 7,583 pins, gives
  39.3 ps at worst.
  Three different trees (records route-5 and cts-7) left it; the column
  needs a buffer at its own centre.

Closed in this run: setup and hold in both modes at SS, TT and FF, clock
skew and insertion over all sinks, clock-pin slew at every register and
SRAM, routing, DRC, LVS, IR drop, power, gate-level simulation, equivalence,
crossings, coverage and mutants, the floorplan and the hand-off views.

| target | limit | measured | run, commit |
|---|---|---|---|
| block period, three passes, back to back | 7,300 cycles | 7,205 | signoff-3, 9a19f44 |
| latency, last sample to last symbol | 7,800 cycles | 7,208 | signoff-3, 9a19f44 |
| routed setup WNS, sign-off, every mode and corner | 0 | +27.3 ps (func, SS) | signoff-3, 9a19f44 |
| routed hold WNS, sign-off, every mode and corner | 0 | +5.7 ps (FF) | signoff-3, 9a19f44 |
| clock slew at TT, register and SRAM clock pins (sign-off) | 60 ps | 39.3 ps | signoff-3, 9a19f44 |
| clock slew at TT, every pin of the tree (own check) | 60 ps | **74.1 ps** on 6 of 10,255 pins | signoff-3, 9a19f44 |
| `core_clk` insertion delay at SS, all 7,511 sinks with the SRAM clock pins | 350 ps | 306.1 ps | signoff-3, own check |
| `core_clk` skew over the same sinks, SS and FF | 80 ps | 55.9 ps (SS), 40.8 ps (FF) | signoff-3, own check |
| data slew, capacitance, fanout | Liberty, SDC | pass | signoff-3 |
| router markers, DRC, LVS | 0, pass, pass | 0 (router and sign-off's checker), pass (59 of 294 windows), pass (metal traced to the cells' pins; no device extraction on this kit) | signoff-3 |
| gate-level simulation, equivalence (netlist and RTL), crossings, structure | pass | pass (24 runs; both equivalence checks; five crossing items) | signoff-3 |
| static IR drop | 2% | 1.33% (9.3 mV, estimate) | signoff-3 |
| power of `test=workload` at TT | | 62.1 mW, 41.7 mW of it in the SRAMs (estimate: typical-only SRAM model) | signoff-3 |
| standard-cell power, idle and one-pass against full load | 15%, 50% | 7.5% (1.576 of 20.902 mW), 32.2% (6.739 mW) | signoff-3, own check |
| power at TT: idle, one-pass, full load (SS and FF in the verification plan) | | 2.48, 12.24, 38.17 mW, of which SRAMs 0.90, 5.50, 17.27 mW (estimate) | signoff-3, own check |
| multiplier operand toggles while the unit is idle | 0 | 0 on 821 operand bits (`test=idle`, `test=onepass`) | signoff-3, own check |
| hand-off views read into a test top (abstract against the DEF, port slack against the budgets at SS and FF) | pass | pass (351 pins, 0 differences; worst setup 66.4 ps, hold 13.6 ps) | signoff-3, own check |
| flops behind clock gates | 90% | 98.5% (7,465 of 7,581) | signoff-3, own check |
| SLVT share of cells | 25% | 6.4% (5,287 of 81,976) | signoff-3, own check |
| outline 3:2 at 54% utilization | 3:2, 54% | die 200.88 x 133.92 um (26,901.8 um2, 1.500), core 194.4 x 129.6 um (1.500), 54.09% at the floorplan, 58.5% placed | signoff-3, own check |
| pins, macros, chains against the floorplan | pass | pass (349 pins, 7 SRAMs, 16 chains) | signoff-3, own check |
| scan chains | 16 | 16 of 473 or 474 flops, shift simulation passes | signoff-3, own check |
| four-state reset simulation | no unknown control output | pass | signoff-3, own check |
| RTL coverage, lines and branches | 90%, 90% | 99.6%, 99.0% | signoff-3, also in CI |
| mutants, all and control | 26 of 30, 14 of 20 | 100%, 80% (the survivors are discussed in the verification plan) | signoff-3, also in CI |

Run names refer to the records in `runs/`; every figure of signoff-3 comes
from one build, the `make signoff` in a clean checkout of commit 9a19f44,
whose sign-off and own checks ran again at commit 0c65861 on the same build
(`runs/signoff-3.rst`). SRAM timing
and power rest on the kit's typical-only SRAM views (timing derated by
10%), so every figure that includes an SRAM is an estimate.

## Release 1.0

Release 1.0 is commit 211f997. Its flow and sign-off inputs are those of
signoff-3, and on its checkout, with the build of signoff-3,

```
signoff run signoff/ibdfe.toml --release -D flow=<the build of signoff-3>
```

gave

```
SIGNOFF PASS ibdfe: 30 passed; not applicable: frozen, antenna, levels, faults
```

with the lock compared, the committed views equal to the build's
(`[[rebuilt]]`) and the figures equal to `runs/signoff.csv` (`record`). The
own clock check's miss above stands: by the project's rule, release 1.0 is
not signed off until it is closed.

## Hand-off views

`make views` writes the views of the final database into `build/flow/views/`:
the GDS, a LEF abstract, Liberty models of `func` at SS and FF, the netlist,
the parasitics of each corner, the SDC of `func` and `shift` for the top
level and the scan chain list. The abstract and the two models are committed
under `views/`, and sign-off checks that a fresh build gives the same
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
| `views/` | the committed LEF abstract and Liberty models |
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
commit c70cc8e in 15 min 53 s with the machine otherwise idle, and on one of
9a19f44 in 20 min 27 s beside a detailed routing run.
`build/` is where everything is built; make it a link to a cache folder if
the checkout is small.

## Sign-off

```
make signoff
```

rebuilds the design from the RTL to the GDS (synthesis, floorplan, scan,
grid, placement, clock tree, global route with repair, detailed route, the
post-route ECO and the finish stage), writes the hand-off views, runs the
whole `signoff` command with `--record`, and then the own checks: gated
flops and SLVT share, clock insertion, skew and slew over every clock pin at
SS, TT and FF in both modes, floorplan, pins and chains, the scan shift
simulation, the four-state reset simulation, the standard-cell power ratios,
the idle operand check, the trial of the views and the power figures. It
fails if any of them fails. Only SIGNOFF PASS from the command, with every
own check passing, signs the design off. On this machine it took 2 h 46 min
to the end of the sign-off run and about 40 minutes more for the own checks,
up to 27 GB in detailed routing (run signoff-3).
