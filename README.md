# IBDFE engine

`ibdfe` is one iterative block decision-feedback equalizer engine of a 60 GHz
single-carrier baseband, hardened as a flat ASAP7 block at 1.0625 GHz (941 ps
at SS, 0.63 V, 100 C). It takes a 512-symbol block (64 guard, 448 data),
transforms it with a memory-based radix-4 FFT, weights every bin with a
feedforward and a feedback weight, transforms back and slices with a two-tap
noise predictor, for one to three passes. Seven SRAMs hold the workspace, the
received spectrum, the weights and the previous pass's errors.

![placement](runs/place.png)

The picture is the routed design of eco-2 (commit 1382507), drawn by
cell (macros dark grey; registers coloured by unit: transform red, workspace
ports orange, weighting green, slicer blue, stream ports purple, control
brown; combinational cells grey).

## Status

The design is **not signed off**. The RTL is frozen (the specification gives
the outline with it). The flow runs from the RTL to a routed, filled GDS
with no router marker, and one whole sign-off run in both modes
(signoff-2, `runs/signoff.csv`) ended SIGNOFF OPEN: 26 checks passed, and
setup and clock slew stay open. With the own checks, three items are open,
each in `signoff/pending` with its figure:

- setup at SS misses by 1.1 ps on one endpoint, from a workspace
  read-capture register to the butterfly;
- clock slew at TT is 94.8 ps on 27 of 7,583 clock pins (limit 60), on leaf
  nets that span up to 90 um;
- the own clock-tree check reads 89.5 ps of skew at SS (limit 80), from the
  SRAM clock pins of `u_cg_mem` at 248 ps to the read-capture registers at
  338 ps.

All three want the next clock tree (shorter leaves, SRAM feed chosen from
arrival, an earlier read-capture branch); the run records say why.

| target | limit | measured | run, commit |
|---|---|---|---|
| block period, three passes, back to back | 7,300 cycles | 7,205 | signoff-2, 1382507 |
| latency, last sample to last symbol | 7,800 cycles | 7,208 | signoff-2, 1382507 |
| routed setup WNS, sign-off, every mode and corner | 0 | **-1.1 ps** (1 endpoint, func, SS) | signoff-2, 1382507 |
| routed hold WNS, sign-off, every mode and corner | 0 | +4.7 ps | signoff-2, 1382507 |
| clock slew at TT | 60 ps | **94.8 ps** on 27 pins | signoff-2, 1382507 |
| `core_clk` insertion delay at SS, all 7,511 sinks with the SRAM clock pins | 350 ps | 338.0 ps | eco-2, own check |
| `core_clk` skew at SS over the same sinks | 80 ps | **89.5 ps** (FF 60.6 ps) | eco-2, own check |
| data slew, capacitance, fanout | Liberty, SDC | pass | signoff-2 |
| router markers, DRC, LVS | 0, pass, pass | 0 (router and sign-off's checker), pass (56 of 280 windows), pass (metal traced to the cells' pins; no device extraction on this kit) | eco-2, signoff-2 |
| gate-level simulation, equivalence (netlist and RTL), crossings, structure | pass | pass (24 runs; both equivalence checks; five crossing items) | signoff-2 |
| static IR drop | 2% | 0.91% (6.4 mV, estimate) | signoff-2 |
| power of `test=workload` at TT | | 62.5 mW, 41.7 mW of it in the SRAMs (estimate: typical-only SRAM model) | signoff-2 |
| standard-cell power, idle and one-pass against full load | 15%, 50% | 6.7% (1.421 of 21.325 mW), 31.6% (6.745 mW) | eco-2, own check |
| multiplier operand toggles while the unit is idle | 0 | 0 on 821 operand bits (`test=idle`, `test=onepass`) | eco-2, own check |
| flops behind clock gates | 90% | 98.5% (7,465 of 7,581) | eco-2, own check |
| SLVT share of cells | 25% | 6.9% (5,693 of 82,201) | eco-2, own check |
| outline 3:2 at 54% utilization | 3:2, 54% | die 198.72 x 133.92 um (26,612.6 um2), core 194.4 x 129.6 um (1.50), 54.09% at the floorplan | eco-2, own check |
| pins, macros, chains against the floorplan | pass | pass (349 pins, 7 SRAMs, 16 chains) | eco-2, own check |
| scan chains | 16 | 16 of 473 or 474 flops, shift simulation passes | eco-2, own check |
| four-state reset simulation | no unknown control output | pass | own check |
| RTL coverage, lines and branches | 90%, 90% | 99.6%, 99.0% | signoff-2, also in CI |
| mutants, all and control | 26 of 30, 14 of 20 | 100%, 80% (the survivors are discussed in the verification plan) | signoff-2, also in CI |

Run names refer to the records in `runs/`; every figure of eco-2 and
signoff-2 comes from one build of commit 1382507, whose RTL is that of
commit 6412195 (later commits change only documents and CI). SRAM timing
and power rest on the kit's typical-only SRAM views (timing derated by
10%), so every figure that includes an SRAM is an estimate.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, verification plan, model report |
| `rtl/` | the RTL, one module per file; `rtl/models/` the SRAM simulation models |
| `model/` | the bit-exact reference model, the vector generator and the workspace replay |
| `tests/` | `tb/` the top-level testbench, `unit/` unit benches, `cases/` generated vectors |
| `constraints/` | the SDC by clock and interface, for `func`, `shift` and the flow |
| `flow/` | synthesis settings and the OpenROAD stages |
| `scripts/` | the flow's CI checks and the project's own checks |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | the run table, run records and the layout picture |

## Tools

The project needs the `signoff` command installed on this machine (the
project's sign-off), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with its slang frontend, Verilator, Icarus Verilog, KLayout and Python 3
with NumPy, all on the PATH.

## Test

```
make ci
```

runs the model's self-checks and the workspace replay, `signoff run
--only lock,design,bench,coverage,mutants`, the flow through placement with
its checks (unconstrained endpoints, constraints that match nothing, macro
legality, supply connections, floorplan and scan targets), `signoff run
--early` on the placed database and the own checks of the placed design.
`build/` is where everything is built; make it a link to a cache folder if
the checkout is small.

## Sign-off

```
make signoff
```

rebuilds the design from the RTL to the GDS (synthesis, floorplan, scan,
grid, placement, clock tree, global route with repair, detailed route, the
post-route ECO and the finish stage, about two hours on eight threads and
up to 27 GB in detailed routing), runs the whole `signoff` command with
`--record`, and then the own checks: gated flops and SLVT share, clock
insertion and skew over all sinks at SS and FF in both modes, floorplan,
pins and chains, the scan shift simulation, the four-state reset
simulation, the standard-cell power ratios and the idle operand check. It
fails if any of them fails. Only SIGNOFF PASS from the command, with every
own check passing, signs the design off. The figures above come from its
stages run one by one (see the signoff-2 record); the target has not yet
been run from a clean checkout in one go.
