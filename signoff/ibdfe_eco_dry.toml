# Dry run of the metal-only ECO stage: a late fix made with spare cells on
# a copy of the final database, judged against that database
include = "signoff/ibdfe.limits.toml"
design = "design.json"

# The dry run's folder (make eco-dry)
[vars]
dry = "build/eco_dry"

[files]
synth = "$dry/synth/synth.v"
odb = "$dry/flow/6_final.odb"
gds = "$dry/flow/6_final.gds"

# Base layers kept: the fix may change wires and vias only
[frozen]
start = "$dry/start.odb"
keep = ["ports", "clock_tree", "base_layers", "placement", "pins", "pin_order", "outline"]
reason = "a metal-only fix, whose new gates are spare cells already in the base layers"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ibdfe.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ibdfe.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Scan ports in functional mode
# The chains run at the core clock in func, where the scan ports keep the
# 40% share of the period that they have in shift.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from core_clk to apb_clk, open while the launching clock is low"

# Clock-domain crossings
# The APB side forwards each access by a four-phase request and acknowledge,
# each through a two-flop synchronizer, and holds address and data while the
# request is high.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.acknowledge", "u_core_rst.stage2"]
reason = "four-phase request and acknowledge, and the core reset seen by the APB side, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_*", "u_apb_regs.response_*"]
reason = "access and response held stable while the request or acknowledge is high, taken only after its synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted asynchronously and released through reset_sync in their own domain"

# Own macro models
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; functional mode holds scan_en low"

[power]
workload = "test=workload"
