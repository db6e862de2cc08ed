include = ["signoff/hhd_1_4.limits.toml", "signoff/hhd_1_4.frozen.toml"]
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

# FAULTS
# Each command runs the release's own check on its folder with the databases taken as they stand, so
# that only the check runs on the copied layout.
[[fault]]
name = "start_not_release_1_3"
build = "tclsh tests/faults/def_comment.tcl build/hhd-1.3/final/hhd.def"
command = "make addressed-start"
says = "is not release 1.3's final DEF"
needs = ["build/hhd-1.3/final/hhd.def"]
release = true

[[fault]]
name = "die_not_frozen"
build = "tclsh tests/faults/die_wider.tcl build/hhd-1.4/final/hhd.def"
command = "make addressed-check-final"
says = "not the 120.528 x 179.820 um fixed at RTL freeze"
needs = ["build/hhd-1.4/final/hhd.def"]
release = true

[[fault]]
name = "slvt_over_cap"
build = "tclsh tests/faults/swap_to_slvt.tcl build/hhd-1.4/final/hhd.def"
command = "make addressed-check-final"
says = "above 28%"
needs = ["build/hhd-1.4/final/hhd.def"]
release = true

[[fault]]
name = "spare_flop_off_chain"
build = "make addressed-spare-fault"
command = "make addressed-check-final"
says = "spare flops are on no chain"
needs = ["build/hhd-1.4/final/hhd.def"]
release = true

[[fault]]
name = "scan_chain_cut"
build = "tclsh tests/cases/scan_cut_chain.tcl build/hhd-1.4/final/hhd.v build/hhd-1.4/final/chains.rpt 3 200 build/hhd-1.4/final/hhd.cut.v && mv build/hhd-1.4/final/hhd.cut.v build/hhd-1.4/final/hhd.v"
command = "make addressed-scan-shift CHECK_THREADS=1"
says = "SCAN FAIL chain 3"
needs = ["build/hhd-1.4/final/hhd.v"]
release = true

[[fault]]
name = "sram_gate_held_open"
build = "tclsh tests/cases/sram_gate_open.tcl build/hhd-1.4/final/hhd.v 4 build/hhd-1.4/final/hhd.open.v && mv build/hhd-1.4/final/hhd.open.v build/hhd-1.4/final/hhd.v"
command = "make addressed-macro-clocks-netlist BENCH_THREADS=1"
says = "MACRO CLOCKS FAIL u_lane_gen[4].u_lane.u_sram.u_macro"
needs = ["build/hhd-1.4/final/hhd.v"]
release = true

[[fault]]
name = "verdict_valid_no_reset"
patch = "tests/faults/verdict_valid_no_reset.patch"
command = "make addressed-reset-xcheck CHECK_THREADS=1"
says = "XCHECK FAIL verdict_valid is X"

[[fault]]
name = "frozen_list_stale"
build = "tclsh tests/faults/add_except.tcl signoff/hhd_1_4.frozen.toml u_hash.lane_read$_DFF_P_"
command = "make addressed-frozen-list"
says = "differs from the list that the ECO stage wrote"
release = true

[[fault]]
name = "rc_table_m3_ohms"
build = "cp --remove-destination tests/cases/rc_table_m3_ohms.tcl flow/rc_table.tcl"
command = "make addressed-rc-correlation ADDRESSED_KEEP=build/hhd-1.4/analysis/extract/route.spef ANALYSIS_THREADS=1"
says = "paths are estimated more than 10% off extracted delay"
needs = ["build/hhd-1.4/final/hhd.odb", "build/hhd-1.4/analysis/extract/route.spef"]
release = true

[[fault]]
name = "signoff_slack_lost"
build = "tclsh tests/faults/lose_signoff_slack.tcl build/hhd-1.4/analysis/margins/signoff.slack 30"
command = "make addressed-margins ADDRESSED_KEEP='build/hhd-1.4/analysis/margins/place.slack build/hhd-1.4/analysis/margins/cts.slack build/hhd-1.4/analysis/margins/route.slack build/hhd-1.4/analysis/margins/eco.slack build/hhd-1.4/analysis/margins/start.slack build/hhd-1.4/analysis/margins/signoff.slack'"
says = "lose more slack than their stage's margin"
release = true
