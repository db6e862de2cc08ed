set ::clock_tree_built 1
source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/clocks.tcl

set_wire_rc -clock -layer $clock_wire_layer

# CHECKS
check_placement -verbose
drt::check_drc -output_file $out/drc.rpt

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
save_stage $out

# REPORTS
extract_parasitics -ext_model_file $kit/rcx_patterns.rules -for_timing
stage_reports $out
clock_reports $out
report_power -corner ss > $out/power_ss.rpt
