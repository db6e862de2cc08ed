set ::clock_tree_built 1
source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/clocks.tcl

set_wire_rc -clock -layer $clock_wire_layer

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
log_begin $out/global_route.rpt
global_route -congestion_report_file $out/congestion.rpt -verbose
log_end
estimate_parasitics -global_routing
file mkdir $out/global $out/repaired
stage_reports $out/global
clock_reports $out/global

# REPAIR ON GLOBAL ROUTES
# Wires now follow their routes, which mostly costs setup on the long nets across the columns.
global_route -start_incremental
hold_slvt_cap
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
estimate_parasitics -global_routing
stage_reports $out/repaired

# Detailed routing starts only near timing closure. A larger miss here goes back to placement or the
# clock tree, which a detailed route can't mend.
set slack [worst_slack -max -corner ss]
if {$slack < $route_slack_floor} { error "setup at SS misses by [expr {-$slack}] ps on global routes" }

# DETAILED ROUTE
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

# CHECKS
drt::check_drc -output_file $out/drc.rpt
save_stage $out

# REPORTS
# The database is saved first, since extraction drops the router's patches.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules -for_timing
stage_reports $out
clock_reports $out
