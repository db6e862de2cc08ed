# A measurement configuration, run with --only power by make low-power-poll-power, and not part of the
# sign-off of release 1.3. It reads the release's final files, and its activity comes from the port-rate
# run of tests/line_rate_tb.sv with a counter read always waiting, the only bench run of the design
# description that make writes for it.
include = "signoff/hhd.limits.toml"
design = "build/hhd-1.3/poll/design.json"

[files]
synth = "build/hhd-1.3/synth/hhd.v"
def = "build/hhd-1.3/final/hhd.def"
gds = "build/hhd-1.3/final/hhd.gds"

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
# The window holds only traffic at the port's rate, the reads and one epoch change with its sweep.
# SRAM power is the macro's own view (1.345 pJ on every clock edge), with nothing added. macro_mw
# is left unset for that, because sign-off takes only a power above zero there.
[power]
workload = "slots=298,until_ns=105000,bench"
from_ns = 20000
to_ns = 100000
