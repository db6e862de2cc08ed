include = ["signoff/hhd_1_4_port.limits.toml", "signoff/hhd_1_4.frozen.toml"]
design = "build/hhd-1.4/design.json"

[files]
synth = "build/hhd-1.4/synth/hhd.v"
def = "build/hhd-1.4/final/hhd.def"
gds = "build/hhd-1.4/final/hhd.gds"

# FROZEN
# Release 1.4 is a functional ECO on release 1.3's routed and filled layout. Every start cell keeps
# its place and size, the clock tree, the pins and the outline stay, and the supply grid on M8 and
# M9 is untouched. The cells that the patch swept, none in this change, are listed in the included
# file, which the ECO stage writes.
[frozen]
start = "build/hhd-1.3/final/hhd.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V8"]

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

# ECO TARGETS
# From the ECO stage's report and its lane report (build/hhd-1.4/final/lanes.rpt): 39 patch cells
# and 4 repair buffers added, no start cell removed, moved or resized, and 143 nets whose wiring
# differs from the start's. These are the 93 nets that the stage routed (43 new, 50 with changed
# pins) and 50 that the detailed router moved around them with their pins unchanged.
[[goal]]
figure = "cells_added"
max = 43

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 143
