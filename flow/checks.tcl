source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# The constraints are read a second time with every query noting a pattern that finds nothing.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::plain_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "QUERY $args" }
        return $found
    }]
}
read_sdc $::env(SDC)
foreach query $queries {
    rename ::$query {}
    rename ::plain_$query ::$query
}
foreach item $unmatched { lappend failures "constraint matches nothing: $item" }

# UNCONSTRAINED ENDPOINTS
# An endpoint that only a maximum delay bounds (the reset synchronizers' first stages) has no hold
# check by design. Any other endpoint without a timed path fails.
with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
foreach line [split $text \n] {
    if {![string match "  *" $line]} continue
    set name [string trim $line]
    set object [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
    with_output_to_variable path { report_checks -path_delay max -to $object -format end }
    if {![regexp {slack|MET|VIOLATED} $path]} { lappend failures "unconstrained endpoint: $name" }
}

# MACROS
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is not fixed" }
    if {[$inst getOrient] ni {R0 MX}} { lappend failures "macro $name faces away from the west ([$inst getOrient])" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % 1 || $y % 1} { lappend failures "macro $name is off the manufacturing grid" }
    foreach other $boxes {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and $other_name overlap"
        }
    }
    lappend boxes [list $name $box]
}
if {![llength $boxes]} { lappend failures "no macro in the design" }

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
    }
}
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net -error_file $out/$net.grid.rpt } message]} {
        lappend failures "supply $net: $message"
    }
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    error "[llength $failures] flow checks failed"
}
set report [open $out/checks.rpt w]
puts $report "constraints, endpoints, macros and supplies pass"
close $report
