source $::env(FLOW_DIR)/config.tcl
set corners {ss SS}
source $::env(FLOW_DIR)/open.tcl

set path_count 500
set error_limit 0.10
set fit_layers {M2 M3 M4 M5 M6 M7}
set via_layers {V1 V2 V3 V4 V5 V6 V7}

# SIGN-OFF TIMING
# The constraints are read again once the extracted parasitics are in, so that the port budgets
# count from the mean clock arrival that sign-off sees.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# PATHS
# Each path is a list of {pin edge arrival}, from the launching clock pin or input port to the
# endpoint. Its delay leaves out the clock network.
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
        } elseif {$inside && [regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\(} $line -> time edge pin]} {
            lappend points [list $pin [expr {$edge eq "^" ? "rise" : "fall"}] $time]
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
    path_delay $again
}

set paths [lrange [lsort -real -index 0 [report_paths -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]] 0 $path_count-1]
if {[llength $paths] < $path_count} { error "only [llength $paths] setup paths at SS" }
set extracted [lmap path $paths { path_delay [lindex $path 1] }]

# ESTIMATES
proc estimated_delays {} {
    estimate_parasitics -global_routing
    lmap path $::paths { retime [lindex $path 1] }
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
set checked [errors [estimated_delays]]
puts $summary [error_line [file tail $::env(RC_TABLE)] $checked]

# Placement estimates of the same paths, with the table's wire values, are reported and not held
# to the limit.
estimate_parasitics -placement
puts $summary [error_line "placement estimate" [errors [lmap path $paths { retime [lindex $path 1] }]]]

set listing [open $out/rc_paths.rpt w]
puts $listing [format "%-8s %-10s %-10s %-8s %s" slack extracted estimated error endpoint]
foreach path $paths extract $extracted error $checked {
    puts $listing [format "%-8.1f %-10.1f %-10.1f %-+8.2f %s" [lindex $path 0] $extract \
        [expr {$extract * (1 + $error)}] [expr {100 * $error}] [lindex $path 1 end 0]]
}
close $listing
close $summary
puts [exec cat $out/rc_correlation.rpt]

lassign [error_summary $checked] worst mean outside
if {$outside} {
    error "$outside of $path_count paths are estimated more than [expr {round(100 * $error_limit)}]% off extracted delay"
}
