lassign $argv netlist lane out
if {$out eq ""} {
    puts stderr "usage: tclsh sram_gate_open.tcl NETLIST LANE OUT"
    exit 2
}

# TIE THE GATE'S ENABLE HIGH
# The clock gate of the lane's SRAM then passes every edge of clk, while the macro's ce_in is left
# as it is.
set target "u_lane_gen\[$lane\].u_lane.u_sram.u_gate.u_cell"
set input [open $netlist]
set output [open $out w]
set inside 0
set tied 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*\w+\s+(\S+)\s+\(} $line -> name] && [string trimleft $name \\] eq $target} { set inside 1 }
    if {$inside && [regsub {\.ENA\([^)]*\)} $line {.ENA(1'b1)} line]} {
        set inside 0
        incr tied
    }
    puts $output $line
}
close $input
close $output
if {$tied != 1} {
    puts stderr "no enable of $target found"
    exit 1
}
puts "clock gate of lane $lane held open, $target"
