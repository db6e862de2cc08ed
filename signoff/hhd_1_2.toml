include = ["signoff/hhd.limits.toml", "signoff/hhd_1_2.frozen.toml"]
design = "build/hhd-1.2/design.json"

[files]
synth = "build/hhd-1.2/synth/hhd.v"
def = "build/hhd-1.2/final/hhd.def"
gds = "build/hhd-1.2/final/hhd.gds"

# FROZEN
# Release 1.2 is a metal-only ECO on release 1.1's routed and filled layout, made from its spare
# cells. The base layers, the clock tree, the pins and the outline stay, and so does every metal
# and via layer that the change does not need. Those layers and the bound on rerouted nets are in
# the included file, which the ECO stage writes.
[frozen]
start = "build/hhd-1.1/final/hhd.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]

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
workload = "test=workload"

# ECO TARGETS
# No cell is added, removed, moved or resized, fill included.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# FAULTS
# Each command marks as old (-o) the databases that make would trace its inputs back to, so that
# only the check runs on the copied layout.
[[fault]]
name = "start_not_release_1_1"
build = "tclsh tests/faults/def_comment.tcl build/hhd-1.1/final/hhd.def"
command = "make -o build/hhd-1.1/final/changes.rpt metal-start"
says = "is not release 1.1's final DEF"
needs = ["build/hhd-1.1/final/hhd.def"]
release = true

[[fault]]
name = "die_not_frozen"
build = "tclsh tests/faults/die_wider.tcl build/hhd-1.2/final/hhd.def"
command = "make -o build/hhd-1.2/final/hhd.odb metal-check-final"
says = "not the 120.528 x 179.820 um fixed at RTL freeze"
needs = ["build/hhd-1.2/final/hhd.def"]
release = true

[[fault]]
name = "slvt_over_cap"
build = "tclsh tests/faults/swap_to_slvt.tcl build/hhd-1.2/final/hhd.def"
command = "make -o build/hhd-1.2/final/hhd.odb metal-check-final"
says = "above 28%"
needs = ["build/hhd-1.2/final/hhd.def"]
release = true

[[fault]]
name = "spare_flop_off_chain"
build = "make -o build/hhd-1.2/final/hhd.odb metal-spare-fault"
command = "make -o build/hhd-1.2/final/hhd.odb metal-check-final"
says = "spare flops are on no chain"
needs = ["build/hhd-1.2/final/hhd.def"]
release = true

[[fault]]
name = "scan_chain_cut"
build = "tclsh tests/cases/scan_cut_chain.tcl build/hhd-1.2/final/hhd.v build/hhd-1.2/final/chains.rpt 3 200 build/hhd-1.2/final/hhd.cut.v && mv build/hhd-1.2/final/hhd.cut.v build/hhd-1.2/final/hhd.v"
command = "make -o build/hhd-1.2/final/hhd.odb metal-scan-shift CHECK_THREADS=1"
says = "SCAN FAIL chain 3"
needs = ["build/hhd-1.2/final/hhd.v"]
release = true

[[fault]]
name = "verdict_valid_no_reset"
patch = "tests/faults/verdict_valid_no_reset.patch"
command = "make metal-reset-xcheck CHECK_THREADS=1"
says = "XCHECK FAIL verdict_valid is X"

[[fault]]
name = "frozen_layers_stale"
build = "tclsh tests/faults/drop_first_layer.tcl signoff/hhd_1_2.frozen.toml"
command = "make -o build/hhd-1.2/final/changes.rpt metal-frozen-list"
says = "differs from the settings that the metal-only ECO stage wrote"
release = true

[[fault]]
name = "rc_table_m3_ohms"
build = "cp --remove-destination tests/cases/rc_table_m3_ohms.tcl flow/rc_table.tcl"
command = "make metal-rc-correlation METAL_KEEP=build/hhd-1.2/analysis/extract/route.spef ANALYSIS_THREADS=1"
says = "paths are estimated more than 10% off extracted delay"
needs = ["build/hhd-1.2/estimate/hhd.odb", "build/hhd-1.2/analysis/extract/route.spef"]
release = true

[[fault]]
name = "signoff_slack_lost"
build = "tclsh tests/faults/lose_signoff_slack.tcl build/hhd-1.2/analysis/margins/signoff.slack 30"
command = "make metal-margins METAL_KEEP='build/hhd-1.2/analysis/margins/place.slack build/hhd-1.2/analysis/margins/cts.slack build/hhd-1.2/analysis/margins/route.slack build/hhd-1.2/analysis/margins/eco.slack build/hhd-1.2/analysis/margins/start.slack build/hhd-1.2/analysis/margins/signoff.slack'"
says = "lose more slack than their stage's margin"
release = true
