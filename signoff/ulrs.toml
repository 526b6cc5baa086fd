include = "signoff/ulrs.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/ulrs_top.v"
def = "build/flow/final/ulrs_top.def"
gds = "build/flow/final/ulrs_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# POWER
[power]
workload = "test=workload,seed=1"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# COVERAGE
[[coverage.exclude]]
module = "dft_operand"
text = ["default: stored = window;"]
reason = "the sequencer issues only the three keep codes for the window, the upper half and the next pair, so the default arm never runs"

[[coverage.exclude]]
module = "re_mapper"
text = ["element < LANES * beat + LANES"]
reason = "completing_lane takes constant arguments only. Its else arm is taken at elaboration, where the generate conditions fold it, and at run time the simulator evaluates the function only for the slots that take the if arm"
