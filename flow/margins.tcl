set folder $::env(MARGIN_DIR)
source $::env(MARGINS)

proc read_slacks {file} {
    if {![file exists $file]} { error "no endpoint slacks in $file" }
    set slacks {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 2} { dict set slacks {*}$line }
    }
    close $handle
    if {![dict size $slacks]} { error "no endpoint slacks in $file" }
    return $slacks
}

set signoff [read_slacks $folder/signoff.slack]
set near_slack 91                ;# ps, a tenth of the core period
set report_file $folder/[file rootname [file tail $::env(MARGINS)]].rpt
set report [open $report_file w]
puts $report [format "%-6s %9s %9s %9s %9s %9s %8s  %s" stage endpoints "loss max" "loss p99" "loss near" margin over \
    "worst endpoint (stage, sign-off slack)"]
set failures {}

# LOSS BY STAGE
# Loss is the stage's slack less sign-off's, so a positive figure is slack that the stage promised
# and sign-off did not find. The loss on endpoints that end within near_slack of failing at
# sign-off is reported beside it and not checked.
foreach stage {place cts route} {
    if {![dict exists $stage_setup_margin $stage]} { error "no setup margin for $stage in $::env(MARGINS)" }
    set margin [dict get $stage_setup_margin $stage]
    set slacks [read_slacks $folder/$stage.slack]
    set losses {}
    set missing 0
    dict for {endpoint slack} $slacks {
        if {![dict exists $signoff $endpoint]} { incr missing; continue }
        lappend losses [list [expr {$slack - [dict get $signoff $endpoint]}] $endpoint $slack]
    }
    set losses [lsort -real -decreasing -index 0 $losses]
    lassign [lindex $losses 0] worst endpoint slack
    set p99 [lindex $losses [expr {[llength $losses] / 100}] 0]
    set near {}
    foreach loss $losses {
        if {[dict get $signoff [lindex $loss 1]] < $near_slack} {
            set near [lindex $loss 0]
            break
        }
    }
    set over 0
    foreach loss $losses {
        if {[lindex $loss 0] > $margin} {
            incr over
            lappend failures [format "%s: %s loses %.1f ps (%.1f to %.1f), margin %s" $stage [lindex $loss 1] \
                [lindex $loss 0] [lindex $loss 2] [dict get $signoff [lindex $loss 1]] $margin]
        }
    }
    puts $report [format "%-6s %9d %9.1f %9.1f %9s %9s %8d  %s (%.1f, %.1f)" $stage [llength $losses] $worst $p99 \
        [expr {$near eq "" ? "-" : [format %.1f $near]}] $margin $over $endpoint $slack [dict get $signoff $endpoint]]
    if {$missing} { puts $report "$stage: $missing endpoints are not timed at sign-off" }
}

foreach failure [lrange $failures 0 49] { puts $report "FAIL $failure" }
close $report
puts [exec cat $report_file]
if {[llength $failures]} {
    puts stderr "[llength $failures] endpoints lose more slack than their stage's margin"
    exit 1
}
