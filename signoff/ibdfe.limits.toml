# IBDFE engine, flat ASAP7 block: limits from the specification

kind = "block"
kit = "asap7"

# about 50,000 placed cells, as planned
cells = 50000

[limits]
ir_drop_pct = 2.0

# M8 and M9 carry the top level's power
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power for the IR analysis
[power.macro_mw]
fakeram7_128x64 = 3.0
fakeram_256x64 = 4.0
fakeram_256x128 = 6.0
fakeregfile_128x64 = 2.5

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets, each interface's figure in both directions
[[timing.port]]
name = ["samples_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = ["weights_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["symbols_*"]
modes = ["func"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.423]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Throughput at three passes, back-to-back blocks
[[goal]]
figure = "bench_block_cycles"
max = 7300

# Last input sample to last output symbol, blocks at the rotation pace
[[goal]]
figure = "bench_max_latency_cycles"
max = 7800

# Outline, fixed at RTL freeze: a 3:2 core of 194.4 x 129.6 um at 54%
# starting utilization, in a die of at most 26,950 um2 (3:2 die with a margin
# of 2.16 um or more round that core)
[[goal]]
figure = "die_area_um2"
max = 26950
