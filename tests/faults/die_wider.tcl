# deliberate test bug: the die of a layout DEF is drawn 6.48 um wider than the outline fixed at RTL freeze
lassign $argv def
if {$def eq ""} {
    puts stderr "usage: tclsh die_wider.tcl DEF"
    exit 2
}
set extra 6480                   ;# DEF units, 120 sites

set input [open $def]
set output [open $def.fault w]
set changed 0
while {[gets $input line] >= 0} {
    if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;$} $line -> width height]} {
        set line "DIEAREA ( 0 0 ) ( [expr {$width + $extra}] $height ) ;"
        incr changed
    }
    puts $output $line
}
close $input
close $output

if {$changed != 1} {
    file delete $def.fault
    puts stderr "no DIEAREA in $def"
    exit 1
}
file rename -force $def.fault $def
puts "die of $def widened by [expr {$extra / 1000.0}] um"
