include = "signoff/hhd_1_3.limits.toml"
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

# FAULTS
# Each command runs the release's own check on its folder with the databases taken as they stand, so
# that only the check runs on the copied layout.
[[fault]]
name = "pin_off_west_edge"
build = "tclsh tests/faults/pin_to_east_edge.tcl build/hhd-1.3/place/hhd.def desc_valid"
command = "make low-power-check-floorplan"
says = "port desc_valid is not on the west edge"
needs = ["build/hhd-1.3/floorplan/hhd.def", "build/hhd-1.3/place/hhd.def"]
release = true

[[fault]]
name = "die_not_frozen"
build = "tclsh tests/faults/die_wider.tcl build/hhd-1.3/final/hhd.def"
command = "make low-power-check-final"
says = "not the 120.528 x 179.820 um fixed at RTL freeze"
needs = ["build/hhd-1.3/final/hhd.def"]
release = true

[[fault]]
name = "slvt_over_cap"
build = "tclsh tests/faults/swap_to_slvt.tcl build/hhd-1.3/final/hhd.def"
command = "make low-power-check-final"
says = "above 28%"
needs = ["build/hhd-1.3/final/hhd.def"]
release = true

[[fault]]
name = "spare_flop_off_chain"
build = "make low-power-spare-fault"
command = "make low-power-check-final"
says = "spare flops are on no chain"
needs = ["build/hhd-1.3/final/hhd.def"]
release = true

[[fault]]
name = "scan_chain_cut"
build = "tclsh tests/cases/scan_cut_chain.tcl build/hhd-1.3/final/hhd.v build/hhd-1.3/place/chains.rpt 3 200 build/hhd-1.3/final/hhd.cut.v && mv build/hhd-1.3/final/hhd.cut.v build/hhd-1.3/final/hhd.v"
command = "make low-power-scan-shift CHECK_THREADS=1"
says = "SCAN FAIL chain 3"
needs = ["build/hhd-1.3/final/hhd.v"]
release = true

[[fault]]
name = "sram_gate_held_open"
build = "tclsh tests/cases/sram_gate_open.tcl build/hhd-1.3/final/hhd.v 4 build/hhd-1.3/final/hhd.open.v && mv build/hhd-1.3/final/hhd.open.v build/hhd-1.3/final/hhd.v"
command = "make low-power-macro-clocks-netlist BENCH_THREADS=1"
says = "MACRO CLOCKS FAIL u_lane_gen[4].u_lane.u_sram.u_macro"
needs = ["build/hhd-1.3/final/hhd.v"]
release = true

[[fault]]
name = "verdict_valid_no_reset"
patch = "tests/faults/verdict_valid_no_reset.patch"
command = "make low-power-reset-xcheck CHECK_THREADS=1"
says = "XCHECK FAIL verdict_valid is X"

[[fault]]
name = "rc_table_m3_ohms"
build = "cp --remove-destination tests/cases/rc_table_m3_ohms.tcl flow/rc_table.tcl"
command = "make low-power-rc-correlation LOW_POWER_KEEP=build/hhd-1.3/analysis/extract/route.spef ANALYSIS_THREADS=1"
says = "paths are estimated more than 10% off extracted delay"
needs = ["build/hhd-1.3/route/hhd.odb", "build/hhd-1.3/analysis/extract/route.spef"]
release = true

[[fault]]
name = "signoff_slack_lost"
build = "tclsh tests/faults/lose_signoff_slack.tcl build/hhd-1.3/analysis/margins/signoff.slack 30"
command = "make low-power-margins LOW_POWER_KEEP='build/hhd-1.3/analysis/margins/place.slack build/hhd-1.3/analysis/margins/cts.slack build/hhd-1.3/analysis/margins/route.slack build/hhd-1.3/analysis/margins/signoff.slack'"
says = "lose more slack than their stage's margin"
release = true
