# deliberate test bug: sign-off finds the worst endpoint slower than every stage promised
lassign $argv file loss
if {$loss eq ""} {
    puts stderr "usage: tclsh lose_signoff_slack.tcl SLACK_FILE PS"
    exit 2
}

set handle [open $file]
set lines [split [read -nonewline $handle] \n]
close $handle
set worst ""
foreach line $lines {
    if {[llength $line] != 2} continue
    lassign $line endpoint slack
    if {$worst eq "" || $slack < [lindex $worst 1]} { set worst [list $endpoint $slack] }
}
if {$worst eq ""} {
    puts stderr "no endpoint slacks in $file"
    exit 1
}

lassign $worst endpoint slack
set output [open $file.fault w]
foreach line $lines {
    if {[llength $line] == 2 && [lindex $line 0] eq $endpoint} {
        set line [format "%s %.3f" $endpoint [expr {$slack - $loss}]]
    }
    puts $output $line
}
close $output
file rename -force $file.fault $file
puts [format "%s loses %s ps at sign-off, %.3f to %.3f" $endpoint $loss $slack [expr {$slack - $loss}]]
