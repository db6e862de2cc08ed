source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/open.tcl

# FIRST PLACEMENT
global_placement -density $place_density

# SCAN CHAINS
source $::env(FLOW_DIR)/chains.tcl
global_connect

# PORT BUFFERS
# Each switching port gets a buffer of its own, so that the neighbour sees one known pin and the
# logic behind the port is free to move. scan_en is held by case analysis, so it is skipped here
# and gets its tree with the clocks.
buffer_ports

# TIMING-DRIVEN PLACEMENT
hold_slvt_cap
global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement

# REPAIR
hold_slvt_cap
repair_design

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SPARE CELLS
if {[info exists ::env(PLACE_SPARES)] && $::env(PLACE_SPARES) ne ""} {
    source $::env(PLACE_SPARES)
}

# REPORTS
stage_reports $out
save_stage $out

# CONGESTION
# A trial global route after the database is saved, so that its guides stay out of the stage.
log_begin $out/global_route.rpt
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
log_end
