# deliberate test bug: one port of a layout DEF is mirrored from the west edge to the east edge
lassign $argv def port
if {$port eq ""} {
    puts stderr "usage: tclsh pin_to_east_edge.tcl DEF PORT"
    exit 2
}

set input [open $def]
set output [open $def.fault w]
set die_width ""
set inside 0
set moved 0
while {[gets $input line] >= 0} {
    regexp {^DIEAREA \( 0 0 \) \( (\d+) \d+ \)} $line -> die_width
    if {[regexp {^\s*- (\S+) \+ NET } $line -> name]} {
        set inside [expr {$name eq $port}]
    } elseif {$inside && [regexp {^(\s*\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \) \S+ ;)$} $line -> head x tail]} {
        set line "$head[expr {$die_width - $x}]$tail"
        set inside 0
        incr moved
    }
    puts $output $line
}
close $input
close $output

if {$die_width eq "" || $moved != 1} {
    file delete $def.fault
    puts stderr "no pin of $port found in $def"
    exit 1
}
file rename -force $def.fault $def
puts "$port moved to the east edge of $def"
