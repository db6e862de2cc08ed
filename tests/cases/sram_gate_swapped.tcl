lassign $argv netlist first second out
if {$out eq ""} {
    puts stderr "usage: tclsh sram_gate_swapped.tcl NETLIST LANE LANE OUT"
    exit 2
}

# SWAP TWO GATES' ENABLES
# The clock gate of each lane's SRAM is enabled by the other lane's access signal, while both
# macros keep their own ce_in. Since every slot accesses every lane, the macro clock run does not
# see this.
proc target {lane} { return "u_lane_gen\[$lane\].u_lane.u_sram.u_gate.u_cell" }
set input [open $netlist]
set lines [split [read $input] \n]
close $input
set enables {}
set places {}
set inside {}
for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^\s*\w+\s+(\S+)\s+\(} $line -> name]} {
        set inside [string trimleft $name \\]
    }
    if {$inside in [list [target $first] [target $second]] && [regexp {\.ENA\(([^)]*)\)} $line -> net]} {
        dict set enables $inside $net
        dict set places $inside $i
        set inside {}
    }
}
if {[dict size $enables] != 2} {
    puts stderr "enables of [target $first] and [target $second] not both found"
    exit 1
}
foreach {gate other} [list [target $first] [target $second] [target $second] [target $first]] {
    set i [dict get $places $gate]
    set line [lindex $lines $i]
    regsub {\.ENA\([^)]*\)} $line ".ENA([dict get $enables $other])" line
    lset lines $i $line
}
set output [open $out w]
puts -nonewline $output [join $lines \n]
close $output
puts "enables of lanes $first and $second swapped: [dict get $enables [target $first]] <-> [dict get $enables [target $second]]"
