# deliberate test bug: a comment is added to the end of a DEF, which changes its digest and nothing else
lassign $argv def
if {$def eq ""} {
    puts stderr "usage: tclsh def_comment.tcl DEF"
    exit 2
}
set output [open $def a]
puts $output "# changed"
close $output
