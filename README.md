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
complete and pass; the design is placed on its floorplan, and its placed
setup timing at SS is being closed in the RTL. Clock tree, routing, GDS and
the full sign-off run are open.

| target | limit | measured | run, commit |
|---|---|---|---|
| block period, three passes, back to back | 7,300 cycles | 7,205 | `test=workload`, 46cfa7c |
| latency, last sample to last symbol | 7,800 cycles | 7,208 | `test=rotation`, 46cfa7c |
| placed setup WNS at SS (placement parasitics) | -47 ps (5% of the period) | -8.4 ps (TNS -14 ps) | place-3, 46cfa7c |
| flops behind clock gates | 90% | 98.5% (7,612 of 7,728) | place-3, 46cfa7c |
| SLVT share of cells | 25% | 5.1% | place-3, 46cfa7c |
| outline 3:2 at 54% utilization | 3:2, 54% | core 194.4 x 129.6 um (1.50), 53.7% at the floorplan | place-3, 46cfa7c |
| insertion delay, skew of `core_clk` | 350 ps, 80 ps | not built yet | |
| idle and one-pass power against full load | 15%, 50% | not measured yet | |
| static IR drop | 2% | not measured yet | |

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
