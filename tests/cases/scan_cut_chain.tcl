lassign $argv netlist report chain position out
if {$out eq ""} {
    puts stderr "usage: tclsh scan_cut_chain.tcl NETLIST CHAIN_REPORT CHAIN POSITION OUT"
    exit 2
}

# FLOP TO CUT
# The flop at POSITION, counted from scan_in from 1, loses its scan input.
set target ""
set current -1
set count 0
set channel [open $report]
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> current]} {
        set count 0
    } elseif {$current == $chain && ![regexp {^  (lockup|scan_out)} $line] && [regexp {^  (\S+) \S+$} $line -> member]} {
        incr count
        if {$count == $position} { set target [string map {\\ {}} $member] }
    }
}
close $channel
if {$target eq ""} {
    puts stderr "chain $chain has no flop at position $position"
    exit 1
}

# TIE ITS SCAN INPUT LOW
set input [open $netlist]
set output [open $out w]
set inside 0
set cut 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*\w+\s+(\S+)\s+\(} $line -> name] && [string trimleft $name \\] eq $target} { set inside 1 }
    if {$inside && [regsub {\.SI\([^)]*\)} $line {.SI(1'b0)} line]} {
        set inside 0
        incr cut
    }
    puts $output $line
}
close $input
close $output
if {$cut != 1} {
    puts stderr "no scan input of $target found"
    exit 1
}
puts "chain $chain cut at flop $position, $target"
