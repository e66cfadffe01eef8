# IBDFE engine

`ibdfe` is one iterative block decision-feedback equalizer engine of a 60 GHz
single-carrier baseband, hardened as a flat ASAP7 block at 1.0625 GHz (941 ps
at SS, 0.63 V, 100 C). It takes a 512-symbol block (64 guard, 448 data),
transforms it with a memory-based radix-4 FFT, weights every bin with a
feedforward and a feedback weight, transforms back and slices with a two-tap
noise predictor, for one to three passes. Seven SRAMs hold the workspace, the
received spectrum, the weights and the previous pass's errors.

![placement](runs/place.png)

The picture is the routed design of route-2, drawn by cell (macros dark grey; registers coloured by
unit: transform red, workspace ports orange, weighting green, slicer blue,
stream ports purple, control brown; combinational cells grey).

## Status

The design is **not signed off**. The RTL, the model and the testbench are
complete and pass, and the RTL is not frozen yet. The design has been placed,
clock-tree built, routed, filled and streamed to GDS (route-2), and signed off
by groups (signoff-1). Open: setup at SS misses by 26.7 ps in sign-off's
extraction, clock slew at TT and data slew at SS are over their limits on a
few dozen pins, two M4 spacing markers sit where the stacked workspace SRAMs
meet (the floorplan is fixed, not yet rerouted), the equivalence checks
have not been run, and the power ratios are not measured.
`signoff/pending` lists each of them with its figure.

| target | limit | measured | run, commit |
|---|---|---|---|
| block period, three passes, back to back | 7,300 cycles | 7,205 | `test=workload`, 6412195 |
| latency, last sample to last symbol | 7,800 cycles | 7,208 | `test=rotation`, 6412195 |
| placed setup WNS at SS (placement parasitics) | -47 ps (5% of the period) | +6.8 ps | place-5 (CI), d99d8fd |
| routed setup WNS, sign-off, func, SS | 0 | **-26.7 ps** (30 endpoints) | signoff-1, 4a600ed |
| routed hold WNS, sign-off, all modes and corners | 0 | +1.6 ps | signoff-1, 4a600ed |
| `core_clk` insertion delay at SS, all 7,511 sinks with the SRAM clock pins | 350 ps | 349.2 ps (placement parasitics) | cts-2, 4a600ed |
| `core_clk` skew at SS over the same sinks | 80 ps | 53.2 ps (cts-2); 64 ps in sign-off | cts-2, signoff-1 |
| clock slew at TT | 60 ps | **81 ps** on 21 pins | signoff-1, 4a600ed |
| router markers, DRC | 0 | **2** M4 spacing markers in routing; the DRC deck passes | route-2, signoff-1 |
| DRC, LVS, gate-level simulation, crossings, structure | pass | pass | signoff-1, 4a600ed |
| static IR drop | 2% | 0.94% (VDD), 0.94% (VSS) | signoff-1, 4a600ed |
| power of `test=workload` at TT | | 62.3 mW, 41.7 mW of it in the SRAMs (estimate: typical-only SRAM model) | signoff-1, 4a600ed |
| idle and one-pass power against full load | 15%, 50% | not measured | |
| flops behind clock gates | 90% | 98.5% (7,612 of 7,728) | place-3, 46cfa7c |
| SLVT share of cells | 25% | 5.1% | place-3, 46cfa7c |
| outline 3:2 at 54% utilization | 3:2, 54% | die 198.72 x 133.92 um, core 194.4 x 129.6 um (1.50), 53.7% at the floorplan | place-4, 6412195 |
| scan chains | 16 | 16 of 473 or 474 flops, shift simulation passes | place-4, 48194e6 |
| RTL coverage, lines and branches | 90%, 90% | 99.6%, 99.0% | `signoff --only coverage`, 6197ee5 |
| mutants, all and control | 26 of 30, 14 of 20 | 30 of 30, 16 of 20 | `signoff --only mutants`, 6197ee5 |

Run names refer to the records in `runs/`. SRAM timing and power rest on the
kit's typical-only SRAM views (timing derated by 10%), so every figure that
includes an SRAM is an estimate.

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
--only lock,design,bench,mutants`, the flow through placement with its checks
(unconstrained endpoints, constraints that match nothing, macro legality,
supply connections, floorplan and scan targets), `signoff run --early` on the
placed database and the own checks of the placed design. `build/` is where
everything is built; make it a link to a cache folder if the checkout is small.
