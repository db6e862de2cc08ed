# deliberate test bug: the first name of a frozen except list is deleted
lassign $argv list
if {$list eq ""} {
    puts stderr "usage: tclsh drop_first_except.tcl TOML"
    exit 2
}
set input [open $list]
set lines [split [read $input] \n]
close $input
set first [lsearch -regexp $lines {^\s+"}]
if {$first < 0} {
    puts stderr "$list lists no name"
    exit 1
}
set output [open $list w]
puts -nonewline $output [join [lreplace $lines $first $first] \n]
close $output
