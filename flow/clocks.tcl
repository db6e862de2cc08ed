# CLOCK ARRIVALS
# Early and late arrival in ps of the rising clock edge at a pin, at one corner.
proc rise_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return {} }
    return [list $early $late]
}

# Mean arrival of a clock at its registers, midway between early and late, with macros and clock
# gates left out as the port budgets leave them out.
proc mean_arrival {clock corner} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master eq $::macro_master || [string match ICG* $master]} continue
        set arrival [rise_arrival $pin $corner]
        if {![llength $arrival]} continue
        set total [expr {$total + [tcl::mathop::+ {*}$arrival] / 2.0}]
        incr count
    }
    expr {$count ? $total / $count : 0.0}
}

# SRAM CLOCK LEAD
# The lane registers that feed a macro's inputs, by their clock pins.
proc sram_feeders {macro} {
    set name [get_full_name $macro]
    set lane [string range $name 0 [string first u_sram. $name]-1]
    set pins [get_pins -of_objects $macro -filter "direction == input"]
    set feeders {}
    foreach pin [get_fanin -to $pins -startpoints_only] {
        if {![get_property $pin is_register_clock]} continue
        if {[string first $lane [get_full_name $pin]] == 0 && [get_cells -of_objects $pin] ne $macro} { lappend feeders $pin }
    }
    return $feeders
}

# How far the macro's clock leads its feeding registers at a corner, as hold sees it: the earliest
# register arrival against the latest macro arrival. Returns {lead macro_late register_early}.
proc sram_lead {macro feeders corner} {
    set macro_late [lindex [rise_arrival [get_pins [get_full_name $macro]/clk] $corner] 1]
    set earliest {}
    foreach pin $feeders {
        set early [lindex [rise_arrival $pin $corner] 0]
        if {$earliest eq "" || $early < $earliest} { set earliest $early }
    }
    if {$macro_late eq "" || $earliest eq ""} { return {} }
    list [expr {$earliest - $macro_late}] $macro_late $earliest
}

proc sram_macros {} {
    get_cells -filter "ref_name == $::macro_master" *
}

# CLOCK REPORTS
proc clock_reports {out} {
    set report [open $out/sram_lead.rpt w]
    puts $report [format "%-40s %6s %9s %9s %9s %9s %9s %9s" macro feeders clock_ss first_ss lead_ss clock_ff first_ff lead_ff]
    set least {ss {} ff {}}
    foreach macro [sram_macros] {
        set feeders [sram_feeders $macro]
        set row [list [get_full_name $macro] [llength $feeders]]
        foreach corner {ss ff} {
            lassign [sram_lead $macro $feeders $corner] lead clock first
            lappend row $clock $first $lead
            if {[dict get $least $corner] eq "" || $lead < [dict get $least $corner]} { dict set least $corner $lead }
        }
        puts $report [format "%-40s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" {*}$row]
    }
    close $report

    set summary [open $out/summary.rpt a]
    foreach corner {ss ff} {
        puts $summary [format "sram_lead_min_%s_ps %.1f" $corner [dict get $least $corner]]
        foreach clock {clk axi_clk} {
            puts $summary [format "clock_mean_%s_%s_ps %.1f" $clock $corner [mean_arrival $clock $corner]]
        }
    }
    close $summary

    foreach corner {ss ff} {
        report_clock_latency -corner $corner > $out/clock_latency_$corner.rpt
        report_clock_skew -corner $corner > $out/clock_skew_$corner.rpt
        report_clock_skew -hold -corner $corner >> $out/clock_skew_$corner.rpt
    }
}
