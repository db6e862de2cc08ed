set ::clock_tree_built 1
source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/clocks.tcl

set block [ord::get_db_block]
set_wire_rc -clock -layer $clock_wire_layer

# The routed database goes through unchanged unless a repair below replaces it. It is written
# before extraction, which drops the router's patches.
save_stage $out

# MISSES ON THE ROUTED DATABASE
extract_parasitics -ext_model_file $kit/rcx_patterns.rules -for_timing
set setup [worst_slack -max]
set hold [worst_slack -min]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
set notes [open $out/eco.rpt w]
puts $notes [format "routed: setup %.1f ps, hold %.1f ps, %d limit violations" $setup $hold $limits]

# A grade can ask for hold slack in hand on the routed database (ECO_HOLD_MARGIN, ps). Sign-off
# picks the reference register of the port budgets in its own session, and on the scan inputs that
# read hold at FF up to 6.6 ps below this timer on the 400G grade.
set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]

if {$setup < 0 || $hold < $eco_hold_margin || $limits} {
    # REPAIR
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental
    hold_slvt_cap
    repair_design -slew_margin $limit_margin -cap_margin $limit_margin
    # Setup repair here only sizes up, buffers and swaps. Left free it also sizes down cells on paths
    # with slack, which lets a port buffer become a delay cell that drives a 90 um net too slowly.
    repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,buffer,swap,vt_swap"
    repair_timing -hold -hold_margin [expr {max($hold_margin, $eco_hold_margin)}] {*}$hold_repair_options

    # Cells that kept their place and size are locked, so that only new and resized cells move.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # REROUTE
    # Nets of new, resized and moved cells lose their wires and are routed again.
    set touched {}
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts $notes "repaired: $changed cells new, resized or moved, [dict size $touched] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    drt::check_drc -output_file $out/drc.rpt
    save_stage $out
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules -for_timing
} else {
    puts $notes "nothing to repair"
}
close $notes

# REPORTS
stage_reports $out
clock_reports $out
