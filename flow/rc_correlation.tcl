source $::env(FLOW_DIR)/config.tcl
set corners {ss SS}
source $::env(FLOW_DIR)/open.tcl

set path_count 500
set error_limit 0.10
set fit_layers {M2 M3 M4 M5 M6 M7}
set via_layers {V1 V2 V3 V4 V5 V6 V7}

# SIGN-OFF TIMING
# The tool layer gives the timer settings under which the router's timer reads gates as the sign-off
# timer does. They hold for the extracted delays and for the estimates, so that only the wires differ.
eval $::env(TIMER_SETTINGS)

# The constraints are read again once the extracted parasitics are in, so that the port budgets
# count from the mean clock arrival of the routed tree.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# PATHS
# Each path is a list of {pin edge arrival increment}, from the launching clock pin or input port to
# the endpoint. Its delay leaves out the clock network.
proc report_paths {args} {
    with_output_to_variable text {
        report_checks -path_delay max {*}$args -format full -fields input_pin -digits 3 -no_line_splits
    }
    set paths {}
    set inside 0
    foreach line [split $text \n] {
        if {[string match Startpoint:* $line]} {
            set points {}
            set inside 1
        } elseif {[string match "*data arrival time*" $line]} {
            set inside 0
        } elseif {$inside && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\(} $line -> increment time edge pin]} {
            lappend points [list $pin [expr {$edge eq "^" ? "rise" : "fall"}] $time $increment]
        } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {
            lappend paths [list $slack $points]
        }
    }
    return $paths
}

proc path_delay {points} {
    expr {[lindex $points end 2] - [lindex $points 0 2]}
}

proc pin_or_port {name} {
    if {[string first / $name] >= 0} { return [get_pins $name] }
    return [get_ports $name]
}

# The same pins and edges are timed again under other parasitics.
proc retime {points} {
    lassign [lindex $points 0] pin edge
    set through [list -${edge}_from [pin_or_port $pin]]
    foreach point [lrange $points 1 end-1] {
        lassign $point pin edge
        lappend through -${edge}_through [pin_or_port $pin]
    }
    lassign [lindex $points end] pin edge
    lappend through -${edge}_to [pin_or_port $pin]
    set found [report_paths {*}$through]
    set again [lindex $found 0 1]
    if {[llength $found] != 1 || [lmap point $again { lrange $point 0 1 }] ne [lmap point $points { lrange $point 0 1 }]} {
        error "the path from [lindex $points 0 0] to [lindex $points end 0] can't be timed again"
    }
    return $again
}

set paths [lrange [lsort -real -index 0 [report_paths -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]] 0 $path_count-1]
if {[llength $paths] < $path_count} { error "only [llength $paths] setup paths at SS" }
set extracted [lmap path $paths { path_delay [lindex $path 1] }]

# ESTIMATES
proc estimated_paths {} {
    estimate_parasitics -global_routing
    lmap path $::paths { retime [lindex $path 1] }
}

proc estimated_delays {} {
    lmap points [estimated_paths] { path_delay $points }
}

proc errors {estimated} {
    lmap estimate $estimated extract $::extracted { expr {($estimate - $extract) / $extract} }
}

proc error_summary {errors} {
    set worst 0.0
    set sum 0.0
    set outside 0
    foreach error $errors {
        set worst [expr {max($worst, abs($error))}]
        set sum [expr {$sum + abs($error)}]
        if {abs($error) > $::error_limit} { incr outside }
    }
    list $worst [expr {$sum / [llength $errors]}] $outside
}

proc error_line {label errors} {
    lassign [error_summary $errors] worst mean outside
    format "%-28s max %5.2f%%  mean %5.2f%%  outside %.0f%%: %d of %d" \
        $label [expr {100 * $worst}] [expr {100 * $mean}] [expr {100 * $::error_limit}] $outside [llength $errors]
}

file mkdir $out
set summary [open $out/rc_correlation.rpt w]
puts $summary "paths [llength $paths] at SS, slack [lindex $paths 0 0] to [lindex $paths end 0] ps"

# KIT TABLE
# The kit's own setRC.tcl is the starting point of the fit and the figure before it.
proc read_table {file} {
    set table {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
            dict set table $layer [list $r $c]
        } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer r]} {
            dict set table $layer [list $r {}]
        }
    }
    close $handle
    return $table
}
set kit_values [read_table $kit/setRC.tcl]

# The factors are kept as logarithms: {M2 resistance} and the like, and {via resistance} for all cuts.
set parameters {}
foreach layer $fit_layers { lappend parameters [list $layer resistance] [list $layer capacitance] }
lappend parameters {via resistance}

proc apply_factors {factors} {
    foreach layer $::fit_layers {
        lassign [dict get $::kit_values $layer] r c
        set_layer_rc -layer $layer \
            -resistance [expr {$r * exp([dict get $factors [list $layer resistance]])}] \
            -capacitance [expr {$c * exp([dict get $factors [list $layer capacitance]])}]
    }
    foreach layer $::via_layers {
        set_layer_rc -via $layer -resistance [expr {[lindex [dict get $::kit_values $layer] 0] * exp([dict get $factors {via resistance}])}]
    }
}

# Solves a x = b by elimination with partial pivoting.
proc solve {a b} {
    set n [llength $b]
    for {set i 0} {$i < $n} {incr i} { lset a $i [concat [lindex $a $i] [lindex $b $i]] }
    for {set column 0} {$column < $n} {incr column} {
        set pivot $column
        for {set row $column} {$row < $n} {incr row} {
            if {abs([lindex $a $row $column]) > abs([lindex $a $pivot $column])} { set pivot $row }
        }
        set swap [lindex $a $column]
        lset a $column [lindex $a $pivot]
        lset a $pivot $swap
        set head [lindex $a $column]
        for {set row 0} {$row < $n} {incr row} {
            if {$row == $column} continue
            set ratio [expr {[lindex $a $row $column] / [lindex $head $column]}]
            lset a $row [lmap x [lindex $a $row] y $head { expr {$x - $ratio * $y} }]
        }
    }
    set x {}
    for {set i 0} {$i < $n} {incr i} { lappend x [expr {[lindex $a $i end] / [lindex $a $i $i]}] }
    return $x
}

if {$::env(RC_FIT)} {
    set factors {}
    foreach parameter $parameters { dict set factors $parameter 0.0 }
    apply_factors $factors
    set base [estimated_delays]
    puts $summary [error_line "kit setRC.tcl" [errors $base]]

    # SENSITIVITIES
    # Each factor in turn is raised by a quarter, and the change in log delay of every path is its
    # column of the Jacobian.
    set step [expr {log(1.25)}]
    set columns {}
    foreach parameter $parameters {
        set trial $factors
        dict set trial $parameter $step
        apply_factors $trial
        lappend columns [lmap raised [estimated_delays] delay $base { expr {(log($raised) - log($delay)) / $step} }]
    }
    foreach parameter $parameters column $columns {
        set mean [expr {[tcl::mathop::+ {*}$column] / [llength $column]}]
        puts $summary [format "sensitivity %-16s %.4f" $parameter $mean]
    }

    # FIT
    # Gauss-Newton on the log of estimated over extracted delay. The ridge, a tenth of the mean
    # diagonal, holds factors that few paths see near the kit's values, and every factor stays
    # between half and twice the kit's value.
    set normal {}
    foreach first $columns {
        lappend normal [lmap second $columns { tcl::mathop::+ {*}[lmap x $first y $second { expr {$x * $y} }] }]
    }
    set trace 0.0
    for {set i 0} {$i < [llength $parameters]} {incr i} { set trace [expr {$trace + [lindex $normal $i $i]}] }
    set ridge [expr {0.1 * $trace / [llength $parameters]}]
    for {set i 0} {$i < [llength $parameters]} {incr i} { lset normal $i $i [expr {[lindex $normal $i $i] + $ridge}] }
    set delays $base
    for {set round 1} {$round <= 4} {incr round} {
        set residuals [lmap delay $delays extract $extracted { expr {log($delay / $extract)} }]
        set theta [dict values $factors]
        set gradient [lmap column $columns value $theta {
            expr {-[tcl::mathop::+ {*}[lmap x $column r $residuals { expr {$x * $r} }]] - $ridge * $value}
        }]
        foreach parameter $parameters value $theta change [solve $normal $gradient] {
            dict set factors $parameter [expr {min(log(2.0), max(log(0.5), $value + $change))}]
        }
        apply_factors $factors
        set delays [estimated_delays]
        puts $summary [error_line "fit round $round" [errors $delays]]
    }

    # SUPPLY LAYERS
    # The kit's table has no M8 and M9, which carry only the supply mesh. They get the extraction
    # rules' resistance at minimum width, so that grid analysis has a value.
    set rules [open $kit/rcx_patterns.rules]
    set text [read $rules]
    close $rules
    set supply {}
    foreach layer {M8 M9} {
        if {![regexp "Metal [string range $layer 1 end] RESOVER 0\\s*\\n\[^\\n\]*\\n\\s*\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> r]} {
            error "the extraction rules give no resistance for $layer"
        }
        dict set supply $layer $r
    }

    # WIRE VALUES
    # Placement estimates take one value for signal wires and one for clock wires. Each is the
    # mean of the fitted layers, weighted by the global route's length on each layer.
    proc layer_lengths {text} {
        set lengths {}
        foreach {match layer length} [regexp -all -inline -line {^\s*(?:Layer\s+)?(M\d)\s*:?\s+([\d.]+)um} $text] {
            set before [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
            dict set lengths $layer [expr {$before + $length}]
        }
        return $lengths
    }
    set clock_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} { lappend clock_nets [$net getName] }
    }
    with_output_to_variable text { report_wire_length -summary -global_route }
    set all_lengths [layer_lengths $text]
    with_output_to_variable text { report_wire_length -net $clock_nets -global_route -verbose }
    set clock_lengths [layer_lengths [join [regexp -all -inline -line {^\s*Layer\s+M\d.*$} $text] \n]]
    set signal_lengths {}
    dict for {layer length} $all_lengths {
        dict set signal_lengths $layer [expr {$length - ([dict exists $clock_lengths $layer] ? [dict get $clock_lengths $layer] : 0.0)}]
    }
    proc wire_values {lengths factors} {
        set total 0.0
        set r 0.0
        set c 0.0
        dict for {layer length} $lengths {
            if {$layer ni $::fit_layers} continue
            lassign [dict get $::kit_values $layer] kit_r kit_c
            set total [expr {$total + $length}]
            set r [expr {$r + $length * $kit_r * exp([dict get $factors [list $layer resistance]])}]
            set c [expr {$c + $length * $kit_c * exp([dict get $factors [list $layer capacitance]])}]
        }
        list [expr {$r / $total}] [expr {$c / $total}]
    }

    # TABLE
    set database [lindex [exec sha256sum $::env(STAGE_INPUT)] 0]
    set table [open $::env(RC_TABLE) w]
    puts $table "# Generated by flow/rc_correlation.tcl (make rc-fit) from $::env(STAGE_INPUT), sha256 [string range $database 0 15], with the extraction in $::env(SPEF)."
    puts $table ""
    puts $table "# LAYERS"
    lassign [dict get $kit_values M1] r c
    puts $table [format "set_layer_rc -layer M1 -resistance %.5e -capacitance %.5e   ;# kit, no global route on M1" $r $c]
    foreach layer $fit_layers {
        lassign [dict get $kit_values $layer] r c
        set r_factor [expr {exp([dict get $factors [list $layer resistance]])}]
        set c_factor [expr {exp([dict get $factors [list $layer capacitance]])}]
        puts $table [format "set_layer_rc -layer %s -resistance %.5e -capacitance %.5e   ;# kit R x %.3f, C x %.3f" \
            $layer [expr {$r * $r_factor}] [expr {$c * $c_factor}] $r_factor $c_factor]
    }
    dict for {layer r} $supply {
        puts $table [format "set_layer_rc -layer %s -resistance %.5e   ;# extraction rules, supply only" $layer $r]
    }
    puts $table ""
    puts $table "# VIAS"
    set via_factor [expr {exp([dict get $factors {via resistance}])}]
    foreach layer [concat $via_layers V8] {
        set r [lindex [dict get $kit_values $layer] 0]
        if {$layer in $via_layers} {
            puts $table [format "set_layer_rc -via %s -resistance %.5e   ;# kit x %.3f" $layer [expr {$r * $via_factor}] $via_factor]
        } else {
            puts $table [format "set_layer_rc -via %s -resistance %.5e   ;# kit" $layer $r]
        }
    }
    puts $table ""
    puts $table "# PLACEMENT ESTIMATES"
    puts $table [format "set_wire_rc -signal -resistance %.5e -capacitance %.5e" {*}[wire_values $signal_lengths $factors]]
    puts $table [format "set_wire_rc -clock -resistance %.5e -capacitance %.5e" {*}[wire_values $clock_lengths $factors]]
    close $table
}

# CHECK
# The table is sourced as the flow sources it, and every path must come within the limit.
source $::env(RC_TABLE)
set table_name [file tail $::env(RC_TABLE)]
set table_paths [estimated_paths]
set checked [errors [lmap points $table_paths { path_delay $points }]]
puts $summary [error_line $table_name $checked]

# Placement estimates of the same paths, with the table's wire values, are reported and not held
# to the limit.
estimate_parasitics -placement
puts $summary [error_line "placement estimate" [errors [lmap path $paths { path_delay [retime [lindex $path 1]] }]]]

# INTERCONNECT
# Wire RC is about a twentieth of these paths' delay, so their wire part is reported beside the
# check and is not held to a limit. The wire part of a path is its delay less its delay on ideal
# wires, which holds the net delays and what the wires add to the cell delays through load and slew.
source $kit/setRC.tcl
set kit_paths [estimated_paths]

# Ideal wires
foreach layer [concat M1 $fit_layers] { set_layer_rc -layer $layer -resistance 1e-10 -capacitance 1e-10 }
foreach layer $via_layers { set_layer_rc -via $layer -resistance 1e-10 }
set_wire_rc -signal -resistance 1e-10 -capacitance 1e-10
set_wire_rc -clock -resistance 1e-10 -capacitance 1e-10
set ideal_paths [estimated_paths]
set extracted_paths [lmap path $paths { lindex $path 1 }]

proc is_load {name} {
    set direction [get_property [pin_or_port $name] direction]
    expr {[string first / $name] >= 0 ? $direction eq "input" : $direction eq "output"}
}

# Each stage of a path is {point net} for a load pin after the startpoint.
set stages [lmap points $extracted_paths {
    set loads {}
    for {set k 1} {$k < [llength $points]} {incr k} {
        set pin [lindex $points $k 0]
        if {[is_load $pin]} { lappend loads [list $k [get_full_name [get_nets -of_objects [pin_or_port $pin]]]] }
    }
    set loads
}]

proc net_delays {timed} {
    lmap points $timed loads $::stages {
        tcl::mathop::+ 0.0 {*}[lmap stage $loads { lindex $points [lindex $stage 0] 3 }]
    }
}

proc wire_delays {timed} {
    lmap points $timed ideal $::ideal_paths { expr {[path_delay $points] - [path_delay $ideal]} }
}

proc relative_errors {estimates references} {
    lmap estimate $estimates reference $references { expr {($estimate - $reference) / $reference} }
}

proc mean_share {parts} {
    expr {[tcl::mathop::+ {*}[lmap part $parts delay $::extracted { expr {$part / $delay} }]] / [llength $parts]}
}

set extracted_nets [net_delays $extracted_paths]
set extracted_wires [wire_delays $extracted_paths]
set net_share [mean_share $extracted_nets]
set wire_share [mean_share $extracted_wires]
puts $summary ""
puts $summary [format "wire part of extracted path delay, mean: nets %.2f%%, cell load and slew %.2f%%, together %.2f%%" \
    [expr {100 * $net_share}] [expr {100 * ($wire_share - $net_share)}] [expr {100 * $wire_share}]]
puts $summary [error_line "path delay, kit setRC.tcl" [errors [lmap points $kit_paths { path_delay $points }]]]
puts $summary [error_line "net delay, kit setRC.tcl" [relative_errors [net_delays $kit_paths] $extracted_nets]]
set table_nets [relative_errors [net_delays $table_paths] $extracted_nets]
puts $summary [error_line "net delay, $table_name" $table_nets]
puts $summary [error_line "wire part, kit setRC.tcl" [relative_errors [wire_delays $kit_paths] $extracted_wires]]
set table_wires [relative_errors [wire_delays $table_paths] $extracted_wires]
puts $summary [error_line "wire part, $table_name" $table_wires]

# BY LAYER
# A stage's wire part is that of its driving cell and the net after it. The net counts for a layer
# that holds more than half of its global route, because the table's values apply there, and a net
# without global route length lies within one gcell.
set nets [lsort -unique [concat {*}[lmap loads $stages { lmap stage $loads { lindex $stage 1 } }]]]
file delete $out/rc_nets.rpt
report_wire_length -net $nets -global_route -verbose -file $out/rc_nets.rpt
set handle [open $out/rc_nets.rpt]
set lines [split [string trim [read $handle]] \n]
close $handle
set columns [lindex $lines 0]
set net_layer {}
foreach line [lrange $lines 1 end] {
    if {[lindex $line 0] ne "grt:" || [llength $line] != [llength $columns]} {
        error "unread line in $out/rc_nets.rpt: $line"
    }
    set total [lindex $line 2]
    set layer [expr {$total > 0 ? "mixed" : "local"}]
    foreach column $columns length $line {
        if {[regexp {^(M\d)_wl$} $column -> name] && $length > 0.5 * $total} { set layer $name }
    }
    dict set net_layer [lindex $line 1] $layer
}
foreach net $nets {
    if {![dict exists $net_layer $net]} { error "no global route length for net $net" }
}

# The startpoint's own increment lies outside the path delay.
proc stage_wires {timed} {
    lmap points $timed ideal $::ideal_paths loads $::stages {
        lmap stage $loads {
            set k [lindex $stage 0]
            set part [expr {[lindex $points $k 3] - [lindex $ideal $k 3]}]
            if {$k > 1} { set part [expr {$part + [lindex $points $k-1 3] - [lindex $ideal $k-1 3]}] }
            set part
        }
    }
}

set layer_sums {}
foreach loads $stages extract [stage_wires $extracted_paths] kit [stage_wires $kit_paths] table [stage_wires $table_paths] {
    foreach stage $loads extract_part $extract kit_part $kit table_part $table {
        set layer [dict get $net_layer [lindex $stage 1]]
        if {![dict exists $layer_sums $layer]} { dict set layer_sums $layer {0 0.0 0.0 0.0} }
        lassign [dict get $layer_sums $layer] count extract_sum kit_sum table_sum
        dict set layer_sums $layer [list [incr count] [expr {$extract_sum + $extract_part}] \
            [expr {$kit_sum + $kit_part}] [expr {$table_sum + $table_part}]]
    }
}
puts $summary ""
puts $summary "wire part by layer of the driven net, summed over the stages of all paths"
puts $summary [format "%-8s %7s %16s %20s %20s" layer stages "extracted (ps)" "kit setRC.tcl" $table_name]
foreach layer [lsort [dict keys $layer_sums]] {
    lassign [dict get $layer_sums $layer] count extract_sum kit_sum table_sum
    puts $summary [format "%-8s %7d %16.1f %+19.2f%% %+19.2f%%" $layer $count $extract_sum \
        [expr {100 * ($kit_sum / $extract_sum - 1)}] [expr {100 * ($table_sum / $extract_sum - 1)}]]
}

set listing [open $out/rc_paths.rpt w]
puts $listing [format "%-8s %-10s %-10s %-8s %-8s %-10s %-8s %-10s %s" slack extracted estimated error \
    net net_error wire wire_error endpoint]
foreach path $paths extract $extracted error $checked net $extracted_nets net_error $table_nets \
    wire $extracted_wires wire_error $table_wires {
    puts $listing [format "%-8.1f %-10.1f %-10.1f %-+8.2f %-8.1f %-+10.2f %-8.1f %-+10.2f %s" [lindex $path 0] $extract \
        [expr {$extract * (1 + $error)}] [expr {100 * $error}] $net [expr {100 * $net_error}] \
        $wire [expr {100 * $wire_error}] [lindex $path 1 end 0]]
}
close $listing
close $summary
puts [exec cat $out/rc_correlation.rpt]

lassign [error_summary $checked] worst mean outside
if {$outside} {
    error "$outside of $path_count paths are estimated more than [expr {round(100 * $error_limit)}]% off extracted delay"
}
