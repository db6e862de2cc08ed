set ::clock_tree_built 1
source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/clocks.tcl
source $::env(FLOW_DIR)/eco_cells.tcl
eval $::env(TIMER_SETTINGS)

set block [ord::get_db_block]
set_wire_rc -clock -layer $clock_wire_layer
source $out/metal_patch.tcl

# CHECKS
check_placement -verbose
drt::check_drc -output_file $out/drc.rpt
write_chain_report $block $out/chains.rpt

# Spares that the patch did not use keep dont_touch.
set untouched {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [regexp {^spare_(tie_|\d+_flop$)} [$inst getName]]} continue
    set used [expr {[[$inst findITerm Y] getNet] ne "NULL"}]
    if {!$used && ![$inst isDoNotTouch]} { lappend untouched [$inst getName] }
}
if {[llength $untouched]} { error "unused spares without dont_touch: $untouched" }

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
save_stage $out

# REPORTS
extract_parasitics -ext_model_file $kit/rcx_patterns.rules -for_timing
stage_reports $out
clock_reports $out

# Worst paths into the changed endpoints and out of the nets that the patch loads, setup at SS and
# hold at FF.
set patch_pins {}
foreach endpoint $metal_endpoints {
    lassign $endpoint cell pin
    lappend patch_pins [get_pins [get_full_name [sta::db_inst_to_sta [$block findInst $cell]]]/$pin]
}
report_checks -path_delay max -corner ss -to $patch_pins -group_path_count 100 -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 1 > $out/patch_setup_ss.rpt
report_checks -path_delay min -corner ff -to $patch_pins -group_path_count 100 -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 1 > $out/patch_hold_ff.rpt
report_checks -path_delay max -corner ss -to $patch_pins -group_path_count 4 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $out/patch_paths_ss.rpt

set loaded {}
set list [open $out/changed_nets.txt]
foreach name [split [string trim [read $list]] \n] {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $net]} { lappend loaded $net }
}
close $list
report_checks -path_delay max -corner ss -through $loaded -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 1 > $out/changed_nets_setup_ss.rpt
