# deliberate test bug: the first layer of a frozen layer list is deleted
lassign $argv list
if {$list eq ""} {
    puts stderr "usage: tclsh drop_first_layer.tcl TOML"
    exit 2
}
set input [open $list]
set text [read $input]
close $input
if {![regsub {(layers = \[)"[^"]+", } $text {\1} text]} {
    puts stderr "$list has no layer list of two or more layers"
    exit 1
}
set output [open $list w]
puts -nonewline $output $text
close $output
