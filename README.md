# IBDFE engine

`ibdfe` is one iterative block decision-feedback equalizer engine of a 60 GHz
single-carrier baseband, hardened as a flat ASAP7 block at 1.0625 GHz (941 ps
at SS, 0.63 V, 100 C). It takes a 512-symbol block (64 guard, 448 data),
transforms it with a memory-based radix-4 FFT, weights every bin with a
feedforward and a feedback weight, transforms back and slices with a two-tap
noise predictor, for one to three passes. Seven SRAMs hold the workspace, the
received spectrum, the weights and the previous pass's errors.

![placement](runs/place.png)

The picture is the placed design (macros dark grey; registers coloured by
unit: transform red, workspace ports orange, weighting green, slicer blue,
stream ports purple, control brown; combinational cells grey).

## Status

The design is **not signed off**. The RTL, the model and the testbench are
complete and pass, and the RTL is not frozen yet. The design is placed on its
floorplan with setup met at SS, its clock tree meets the insertion and skew
limits, and it has been globally routed without overflow. Detailed routing,
the GDS and the whole sign-off run are what is open; ROUTE_STATUS

| target | limit | measured | run, commit |
|---|---|---|---|
| block period, three passes, back to back | 7,300 cycles | 7,205 | `test=workload`, 6412195 |
| latency, last sample to last symbol | 7,800 cycles | 7,208 | `test=rotation`, 6412195 |
| placed setup WNS at SS (placement parasitics) | -47 ps (5% of the period) | +6.1 ps | place-4, 6412195 |
| setup WNS at SS after the tree, global-route parasitics | 0 | -33.8 ps | route-2, 4a600ed |
| hold WNS at FF after the tree, global-route parasitics | 0 | +1.8 ps | route-2, 4a600ed |
| `core_clk` insertion delay at SS, all 7,511 sinks with the SRAM clock pins | 350 ps | 349.2 ps | cts-2, 4a600ed |
| `core_clk` skew at SS over the same sinks | 80 ps | 53.2 ps | cts-2, 4a600ed |
| flops behind clock gates | 90% | 98.5% (7,612 of 7,728) | place-3, 46cfa7c |
| SLVT share of cells | 25% | 5.1% | place-3, 46cfa7c |
| outline 3:2 at 54% utilization | 3:2, 54% | core 194.4 x 129.6 um (1.50), 53.7% at the floorplan | place-4, 6412195 |
| scan chains | 16 | 16 of 473 or 474 flops, shift simulation passes | place-4, 48194e6 |
| RTL coverage, lines and branches | 90%, 90% | 99.6%, 99.0% | `signoff --only coverage`, 6197ee5 |
| mutants, all and control | 26 of 30, 14 of 20 | 30 of 30, 16 of 20 | `signoff --only mutants`, 6197ee5 |
| idle and one-pass power against full load | 15%, 50% | not measured | |
| static IR drop | 2% | not measured | |

Figures marked by run name are in `runs/`. SRAM timing rests on the kit's
typical-only SRAM views, derated by 10%, so every timing figure that
includes an SRAM path is an estimate.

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
