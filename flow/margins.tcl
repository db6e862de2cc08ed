set folder $::env(MARGIN_DIR)
source $::env(MARGINS)
set eco [expr {[info exists ::env(MARGIN_ECO)] && $::env(MARGIN_ECO)}]

# One value an endpoint, from the second field of each line.
proc read_table {file} {
    if {![file exists $file]} { error "no endpoint table $file" }
    set values {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 2} { dict set values {*}$line }
    }
    close $handle
    if {![dict size $values]} { error "no endpoints in $file" }
    return $values
}

foreach stage {place cts route} {
    if {![dict exists $stage_setup_margin $stage]} { error "no setup margin for $stage in $::env(MARGINS)" }
}
set signoff [read_table $folder/signoff.slack]
set near_slack 91                ;# ps, a tenth of the core period
set report_file $folder/[file rootname [file tail $::env(MARGINS)]].rpt
set report [open $report_file w]
puts $report [format "%-6s %9s %9s %9s %9s %9s %8s  %s" stage endpoints "loss max" "loss p99" "loss near" margin over \
    "worst endpoint (stage, sign-off slack)"]
set failures {}

# ECO STAGES
# A layout made by a functional ECO keeps the placement and tree of its start, which judge every
# endpoint that reads the same net as at the start's sign-off. The ECO stage routes and extracts
# the whole layout after the start's routing, so it takes the routing margin, on every endpoint.
# The start's routing stage does not see the loads that the ECO adds to the start's nets, and its
# losses are reported only.
set checked {place cts route}
set rewired {}
if {$eco} {
    set checked {place cts eco}
    set start [read_table $folder/start.slack]
    set start_nets [read_table $folder/start.nets]
    dict for {endpoint net} [read_table $folder/signoff.nets] {
        if {![dict exists $start_nets $endpoint] || [dict get $start_nets $endpoint] ne $net} { dict set rewired $endpoint 1 }
    }
    if {![dict size $rewired]} { error "no endpoint reads another net than in $folder/start.nets" }
    dict set stage_setup_margin eco [dict get $stage_setup_margin route]
}

# LOSS BY STAGE
# Loss is the stage's slack less sign-off's, so a positive figure is slack that the stage promised
# and sign-off did not find. The loss on endpoints that end within near_slack of failing at
# sign-off is reported beside it and not checked.
foreach stage [expr {$eco ? {place cts eco route} : {place cts route}}] {
    set margin [dict get $stage_setup_margin $stage]
    set slacks [read_table $folder/$stage.slack]
    set losses {}
    set missing 0
    dict for {endpoint slack} $slacks {
        if {$stage ne "eco" && [dict exists $rewired $endpoint]} continue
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
            if {$stage in $checked} {
                lappend failures [format "%s: %s loses %.1f ps (%.1f to %.1f), margin %s" $stage [lindex $loss 1] \
                    [lindex $loss 0] [lindex $loss 2] [dict get $signoff [lindex $loss 1]] $margin]
            }
        }
    }
    if {$stage ni $checked} {
        puts $report "the start's $stage stage, reported only:"
    }
    puts $report [format "%-6s %9d %9.1f %9.1f %9s %9s %8d  %s (%.1f, %.1f)" $stage [llength $losses] $worst $p99 \
        [expr {$near eq "" ? "-" : [format %.1f $near]}] $margin $over $endpoint $slack [dict get $signoff $endpoint]]
    if {$missing} { puts $report "$stage: $missing endpoints are not timed at sign-off" }
}

# START AGAINST ECO SIGN-OFF
# Reported only: how far sign-off moved from the start on the endpoints that kept their nets, and
# every endpoint that the ECO added or rewired, with its slack at the start's sign-off, at the ECO
# stage and at sign-off.
if {$eco} {
    set eco_slacks [read_table $folder/eco.slack]
    set moves {}
    dict for {endpoint slack} $signoff {
        if {[dict exists $rewired $endpoint]} continue
        lappend moves [list [expr {$slack - [dict get $start $endpoint]}] $endpoint]
    }
    set moves [lsort -real -index 0 $moves]
    set moved [llength [lmap move $moves { if {abs([lindex $move 0]) > 1.0} { set move } else continue }]]
    puts $report ""
    puts $report "worst slack: start [tcl::mathfunc::min {*}[dict values $start]] ps, sign-off [tcl::mathfunc::min {*}[dict values $signoff]] ps"
    puts $report [format "kept endpoints %d, sign-off against the start: worst %+.1f ps at %s, best %+.1f ps, %d moved more than 1 ps" \
        [llength $moves] {*}[lindex $moves 0] [lindex $moves end 0] $moved]
    puts $report ""
    puts $report [format "%-52s %9s %9s %9s %9s" "added or rewired endpoint" start eco signoff loss]
    foreach endpoint [lsort [dict keys $rewired]] {
        if {![dict exists $eco_slacks $endpoint]} { error "$endpoint is not timed at the ECO stage" }
        set before [expr {[dict exists $start $endpoint] ? [format %.1f [dict get $start $endpoint]] : "new"}]
        set at_eco [dict get $eco_slacks $endpoint]
        set after [dict get $signoff $endpoint]
        puts $report [format "%-52s %9s %9.1f %9.1f %9.1f" $endpoint $before $at_eco $after [expr {$at_eco - $after}]]
    }
}

foreach failure [lrange $failures 0 49] { puts $report "FAIL $failure" }
close $report
puts [exec cat $report_file]
if {[llength $failures]} {
    puts stderr "[llength $failures] endpoints lose more slack than their stage's margin"
    exit 1
}
