source $::env(FLOW_DIR)/config.tcl
set corners {ss SS}
source $::env(FLOW_DIR)/open.tcl

# STAGE PARASITICS
# Each stage is timed as its own reports time it: placement on ideal clocks, the tree on placement
# estimates with the clock wires on their layer, routing and a functional ECO on the router's
# extraction. Sign-off, and the sign-off of the layout that an ECO started from, are timed in the
# open timer that the sign-off command runs, on the final netlist and its extracted SPEF, and read
# the SPEF first so that the port budgets count from the mean clock arrival it sees. The router's
# own timer reads some endpoints of the same layout up to 43 ps away from sign-off.
set stage $::env(MARGIN_STAGE)
switch $stage {
    place {
        estimate_parasitics -placement
    }
    cts {
        set_wire_rc -clock -layer $clock_wire_layer
        estimate_parasitics -placement
    }
    route - eco {
        file mkdir $out
        extract_parasitics -ext_model_file $kit/rcx_patterns.rules
        write_spef $out/$stage.spef
        read_spef $out/$stage.spef
    }
    signoff - start {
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

# At sign-off, the net that each endpoint reads, by which the margins of a layout made by an ECO
# tell the endpoints that the ECO rewired. With MARGIN_CONE_DEPTH set, the nets of the endpoint's
# logic cone to that depth are listed too, each with its count of loads, for an ECO that changes
# logic ahead of the endpoint or adds loads to the nets of its paths.
set cone_depth [expr {[info exists ::env(MARGIN_CONE_DEPTH)] ? $::env(MARGIN_CONE_DEPTH) : 0}]

proc cone_nets {net depth} {
    if {$depth <= 0} { return [list [get_full_name $net]] }
    set found [list [get_full_name $net]:[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} [get_property $cell ref_name]]} continue
        foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            set input_net [get_nets -quiet -of_objects $input]
            if {[llength $input_net]} { lappend found {*}[cone_nets $input_net [expr {$depth - 1}]] }
        }
    }
    return $found
}

if {$stage in {signoff start}} {
    set table [open $out/$stage.nets w]
    dict for {endpoint slack} $slacks {
        if {[string first / $endpoint] >= 0} {
            set net [get_nets -of_objects [get_pins $endpoint]]
        } else {
            set net [get_nets [[[[ord::get_db_block] findBTerm $endpoint] getNet] getName]]
        }
        if {[llength $net] != 1} { error "no net found at endpoint $endpoint" }
        puts $table "$endpoint [join [lsort -unique [cone_nets $net $cone_depth]] ,]"
    }
    close $table
}
puts "$stage: [dict size $slacks] endpoints, worst slack [tcl::mathfunc::min {*}[dict values $slacks]] ps"
