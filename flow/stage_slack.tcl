source $::env(FLOW_DIR)/config.tcl
set corners {ss SS}
source $::env(FLOW_DIR)/open.tcl

# STAGE PARASITICS
# Each stage is timed as its own reports time it: placement on ideal clocks, the tree on placement
# estimates with the clock wires on their layer, routing on the router's extraction. Sign-off is
# timed in the open timer that the sign-off command runs, on the final netlist and its extracted
# SPEF, and reads the SPEF first so that the port budgets count from the mean clock arrival it sees.
# The router's own timer reads some endpoints of the same layout up to 43 ps away from sign-off.
set stage $::env(MARGIN_STAGE)
switch $stage {
    place {
        estimate_parasitics -placement
    }
    cts {
        set_wire_rc -clock -layer $clock_wire_layer
        estimate_parasitics -placement
    }
    route {
        file mkdir $out
        extract_parasitics -ext_model_file $kit/rcx_patterns.rules
        write_spef $out/route.spef
        read_spef $out/route.spef
    }
    signoff {
        read_spef $::env(SPEF)
    }
    default {
        error "unknown stage $stage"
    }
}
if {$stage ne "place"} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
}

# ENDPOINT SLACK
with_output_to_variable text {
    report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 3 -no_line_splits
}
set slacks {}
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)\s+\((?:MET|VIOLATED)\)} $line -> endpoint slack]} {
        if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} { dict set slacks $endpoint $slack }
    }
}
if {![dict size $slacks]} { error "no timed endpoint at $stage" }

file mkdir $out
set table [open $out/$stage.slack w]
dict for {endpoint slack} $slacks { puts $table "$endpoint $slack" }
close $table
puts "$stage: [dict size $slacks] endpoints, worst slack [tcl::mathfunc::min {*}[dict values $slacks]] ps"
