include = "signoff/ibdfe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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
