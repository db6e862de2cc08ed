# deliberate test bug: every third LVT logic cell of a layout DEF is swapped for its SLVT twin
lassign $argv def
if {$def eq ""} {
    puts stderr "usage: tclsh swap_to_slvt.tcl DEF"
    exit 2
}

set input [open $def]
set output [open $def.fault w]
set inside 0
set logic 0
set swapped 0
while {[gets $input line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        set inside 0
    } elseif {$inside && [regexp {^(\s*- \S+ )(\w+)_ASAP7_75t_L( .*)$} $line -> head cell tail]
              && ![regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
        if {[incr logic] % 3 == 0} {
            set line "$head${cell}_ASAP7_75t_SL$tail"
            incr swapped
        }
    }
    puts $output $line
}
close $input
close $output

if {$swapped == 0} {
    file delete $def.fault
    puts stderr "no LVT logic cell in $def"
    exit 1
}
file rename -force $def.fault $def
puts "$swapped of $logic LVT logic cells of $def swapped to SLVT"
