# Release 1.2 measured at a 200GbE port's rate, run with --only power. It is a measurement for the
# power report, not a sign-off of release 1.2. The bench run, its window and the SRAM power are
# those of release 1.3's port-rate limits (signoff/hhd_1_3_port.limits.toml).
include = "signoff/hhd.limits.toml"
design = "build/hhd-1.2/design.json"

[files]
synth = "build/hhd-1.2/synth/hhd.v"
def = "build/hhd-1.2/final/hhd.def"
gds = "build/hhd-1.2/final/hhd.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hhd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hhd_shift.sdc"]

# PORTS
# The scan pins carry the descriptor and verdict budgets in functional mode,
# and every port keeps them against the 10 ns clocks in shift mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# POWER
[power]
workload = "+test=rate298"
from_ns = 20000
to_ns = 100000
