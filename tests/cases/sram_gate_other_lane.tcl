# Bad input for the gate trace: one lane's SRAM clock gate and macro both take their enable from
# another lane.
lassign $argv netlist lane other out
if {$out eq ""} {
    puts stderr "usage: tclsh sram_gate_other_lane.tcl NETLIST LANE OTHER_LANE OUT"
    exit 2
}

# REWIRE ONE LANE TO ANOTHER LANE'S ENABLE
# The gate's ENA and the macro's ce_in of LANE are both connected to the net on the ENA of
# OTHER_LANE's gate. The two still share one driver, so only the check of the driver's lane sees it.
proc gate {lane} { return "u_lane_gen\[$lane\].u_lane.u_sram.u_gate.u_cell" }
proc macro {lane} { return "u_lane_gen\[$lane\].u_lane.u_sram.u_macro" }
set input [open $netlist]
set lines [split [read $input] \n]
close $input
set found {}
set inside {}
for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^\s*\w+\s+(\S+)\s+\(} $line -> name]} {
        set inside [string trimleft $name \\]
    }
    foreach {cell pin} [list [gate $lane] ENA [gate $other] ENA [macro $lane] ce_in] {
        if {$inside eq $cell && [regexp "\\.$pin\\((\[^)\]*)\\)" $line -> net]} {
            dict set found "$cell $pin" [list $i $net]
        }
    }
}
if {[dict size $found] != 3} {
    puts stderr "found [dict keys $found], not the ENA of lanes $lane and $other and the ce_in of lane $lane"
    exit 1
}
set enable [lindex [dict get $found "[gate $other] ENA"] 1]
foreach {cell pin} [list [gate $lane] ENA [macro $lane] ce_in] {
    lassign [dict get $found "$cell $pin"] i net
    set line [lindex $lines $i]
    regsub "\\.$pin\\(\[^)\]*\\)" $line ".$pin\($enable\)" line
    lset lines $i $line
    puts "$cell $pin: $net -> $enable"
}
set output [open $out w]
puts -nonewline $output [join $lines \n]
close $output
