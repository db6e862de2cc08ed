source $::env(FLOW_DIR)/config.tcl

# One corner a session, as the views are timed, since the macro has a single view for all.
set corner $::env(HOLD_CORNER)
set corners [list $corner [string toupper $corner]]
source $::env(FLOW_DIR)/open.tcl

# EXTRACTED PARASITICS
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set macros [get_cells -hierarchical -filter "ref_name == $macro_master"]
if {![llength $macros]} { error "no $macro_master in the design" }
set outputs [get_pins -of_objects $macros -filter "direction == output"]

# MACRO EARLY DERATE
# Delay of the clock-to-output arc on the worst hold path out of one macro.
proc output_arc {macro} {
    set pins [get_pins -of_objects $macro -filter "direction == output"]
    with_output_to_variable text {
        report_checks -path_delay min -through $pins -format full -digits 3
    }
    # The macro's clock pin comes first on the path and its output pin last.
    set pattern "^\\s*(\[0-9.\]+)\\s+\[-0-9.\]+\\s+\[v^\]\\s+\\S+\\s+\\($::macro_master\\)\\s*\$"
    set lines [regexp -all -inline -line $pattern $text]
    if {[llength $lines] != 4} {
        error "no clock-to-output arc on the hold path out of [get_full_name $macro]"
    }
    return [lindex $lines end]
}

# Every macro is read with and without the derate, because a derate set on an instance in the
# constraints overrides the one set here on the library cell.
set derate $::env(SRAM_EARLY_DERATE)
set factor [expr {1.0 - $derate / 100.0}]
set macro_cells [get_lib_cells */$macro_master]
set_timing_derate -early 1.0 -cell_delay $macro_cells
set typical [lmap macro $macros { output_arc $macro }]
set_timing_derate -early $factor -cell_delay $macro_cells
set derated [lmap macro $macros { output_arc $macro }]
set missed {}
foreach macro $macros base $typical arc $derated {
    if {abs($arc - $base * $factor) > 0.005 * $base} {
        lappend missed "[get_full_name $macro] ($arc ps against $base ps)"
    }
}
if {[llength $missed]} {
    error "the $derate% early derate does not reach the clock-to-output arc of [join $missed {, }]"
}

# SRAM OUTPUT ENDPOINTS
# Worst hold path through any macro output, for every endpoint that one reaches.
set sram_hold {}
set endpoint_pins {}
foreach path [find_timing_paths -path_delay min -through $outputs -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set endpoint [get_full_name $pin]
    set slack [get_property $path slack]
    if {![dict exists $sram_hold $endpoint] || $slack < [dict get $sram_hold $endpoint]} { dict set sram_hold $endpoint $slack }
    dict set endpoint_pins $endpoint $pin
}
if {![dict size $sram_hold]} { error "no hold path out of the macros" }

# Setup slack of the same endpoints over all their paths, and the delay that hold repair would add
# to bring each to its margin.
set rows {}
set failing 0
set short 0
set needed_total 0.0
set needed_most 0.0
set setup_least {}
set setup_left {}
dict for {endpoint slack} $sram_hold {
    set setup [get_property [dict get $endpoint_pins $endpoint] slack_max]
    set needed [expr {max(0.0, $hold_margin - $slack)}]
    if {$slack < 0} { incr failing }
    if {$needed > 0} {
        incr short
        set needed_total [expr {$needed_total + $needed}]
        set needed_most [expr {max($needed_most, $needed)}]
        if {$setup_least eq "" || $setup < $setup_least} { set setup_least $setup }
        set left [expr {$setup - $needed}]
        if {$setup_left eq "" || $left < $setup_left} { set setup_left $left }
    }
    lappend rows [list $endpoint $slack $setup]
}
set rows [lsort -real -index 1 $rows]

# PATHS OUT OF AND INTO THE MACROS
set inputs [get_pins -of_objects $macros -filter "direction == input && name != clk"]
set setup_out [get_property [lindex [find_timing_paths -path_delay max -through $outputs] 0] slack]
set setup_in [get_property [lindex [find_timing_paths -path_delay max -to $inputs] 0] slack]

# WHOLE DESIGN
set design_failing {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $path slack] < 0} { dict set design_failing [get_full_name [get_property $path endpoint]] 1 }
}
set design_worst [worst_slack -min]

# REPORT
set mode [string map [list ${top}_ ""] [file rootname [file tail $::env(SDC)]]]
set report [open $::env(HOLD_REPORT) w]
puts $report [format "summary %-5s %-6s %6d %9d %13.1f %12d %15.1f %14d" $mode $corner $derate \
    [dict size $sram_hold] [lindex $rows 0 1] $failing $design_worst [dict size $design_failing]]
puts $report ""
puts $report "constraints            $::env(SDC)"
puts $report "corner                 $corner"
puts $report [format "clock_to_output_ps     %.3f typical, %.3f derated by %d%%, on all %d macros" \
    [lindex $typical 0] [lindex $derated 0] $derate [llength $macros]]
puts $report [format "sram_endpoints         %d" [dict size $sram_hold]]
puts $report [format "sram_hold_worst_ps     %.3f" [lindex $rows 0 1]]
puts $report [format "sram_hold_failing      %d" $failing]
puts $report [format "sram_hold_below_margin %d (hold margin %s ps)" $short $hold_margin]
puts $report [format "delay_needed_ps        %.1f at most, %.1f in all" $needed_most $needed_total]
puts $report [format "setup_of_those_ps      %s" [expr {$setup_least eq "" ? "-" : [format %.3f $setup_least]}]]
puts $report [format "setup_less_delay_ps    %s" [expr {$setup_left eq "" ? "-" : [format %.3f $setup_left]}]]
puts $report [format "setup_out_of_sram_ps   %.3f" $setup_out]
puts $report [format "setup_into_sram_ps     %.3f" $setup_in]
puts $report [format "design_hold_worst_ps   %.3f" $design_worst]
puts $report [format "design_hold_failing    %d" [dict size $design_failing]]
puts $report ""
puts $report [format "%-60s %10s %10s" endpoint hold_ps setup_ps]
foreach row $rows {
    puts $report [format "%-60s %10.3f %10.3f" {*}$row]
}
puts $report ""
puts $report "Worst hold path out of a macro"
close $report
report_checks -path_delay min -through $outputs -format full_clock_expanded -digits 3 >> $::env(HOLD_REPORT)
puts [format "%s %s %d%%: %d SRAM output endpoints, worst hold %.1f ps, %d failing" \
    $mode $corner $derate [dict size $sram_hold] [lindex $rows 0 1] $failing]
