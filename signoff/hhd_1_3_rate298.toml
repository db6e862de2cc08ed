# Release 1.3 at a 200GbE port's rate, in place of the power check of signoff/hhd_1_3_port.toml,
# which can't run as locked: its workload names no run of the bench list that release 1.3 keeps from
# release 1.2 (the rate298 part opens the run test=rates), and the power check refuses a macro_mw of
# 0. Here the same bench run is given by its plusargs, over the same window, and the SRAMs draw
# their own view's power with nothing added. make low-power-rate298-power runs it whole, as
# make signoff does after the port-rate configuration.
include = "signoff/hhd.limits.toml"
design = "build/hhd-1.3/design.json"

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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
reason = "asynchronous reset pins, each taken into its own clock domain by a two-flop synchronizer"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the clk domain to the axi_clk domain"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2), so bit 0 of each response code is always 0"

[[allow]]
what = "unread_input"
names = ["desc_data[48]", "desc_data[49]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "the ECN bits of the traffic class and the reserved byte of the descriptor are not used by the block"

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

[[goal]]
figure = "power_mw"
max = 30.0
