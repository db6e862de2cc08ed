# deliberate test bug: a start cell that the patch kept is added to a frozen except list
lassign $argv list name
if {$list eq "" || $name eq ""} {
    puts stderr "usage: tclsh add_except.tcl TOML CELL"
    exit 2
}
set input [open $list]
set lines [split [read $input] \n]
close $input
set open [lsearch -regexp $lines {^except = \[}]
if {$open < 0} {
    puts stderr "$list has no except list"
    exit 1
}
set output [open $list w]
puts -nonewline $output [join [linsert $lines [expr {$open + 1}] "    \"$name\","] \n]
close $output
