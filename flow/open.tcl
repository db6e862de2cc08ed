# LIBRARIES
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
    foreach vt $vts {
        foreach family {INVBUF SIMPLE AO OA SEQ} {
            set releases [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*]]
            read_liberty -corner $corner [lindex $releases end]
        }
    }
    read_liberty -corner $corner $macro_lib
}

# DESIGN
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
    read_db $::env(STAGE_INPUT)
} else {
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $macro_lef
    read_verilog $::env(STAGE_INPUT)
    link_design $top
}

source $::env(FLOW_DIR)/setup.tcl

# Settings that only the router in use takes come from its own file in the tool layer.
set hold_repair_options {}
if {[info exists ::env(ROUTER_SETUP)]} { source $::env(ROUTER_SETUP) }
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/rc_table.tcl

# STAGE OUTPUT
set out $::env(STAGE_DIR)
file mkdir $out

proc core_utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set used 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set box [$inst getBBox]
        set used [expr {$used + double([$box getDX]) * [$box getDY]}]
    }
    return [expr {$used / (double([$core dx]) * [$core dy])}]
}

proc stage_reports {out} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set summary [open $out/summary.rpt w]
    puts $summary [format "die_um %.3f x %.3f" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
    puts $summary [format "core_um %.3f x %.3f" [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}]]
    puts $summary [format "utilization %.4f" [core_utilization]]
    puts $summary [format "instances %d" [llength [$block getInsts]]]
    puts $summary [format "fillers %d" [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getType }] CORE_SPACER]]]
    puts $summary [format "slvt_share %.4f" [slvt_share]]
    puts $summary [format "worst_slack_ss_ps %.1f" [worst_slack -max -corner ss]]
    puts $summary [format "wns_ss_ps %.1f" [worst_negative_slack -max -corner ss]]
    puts $summary [format "tns_ss_ps %.1f" [total_negative_slack -max -corner ss]]
    puts $summary [format "worst_slack_ff_ps %.1f" [worst_slack -max -corner ff]]
    puts $summary [format "worst_hold_ff_ps %.1f" [worst_slack -min -corner ff]]
    puts $summary [format "worst_hold_ss_ps %.1f" [worst_slack -min -corner ss]]
    puts $summary [format "hold_tns_ff_ps %.1f" [total_negative_slack -min -corner ff]]
    close $summary
    report_design_area > $out/area.rpt
    report_checks -path_delay max -corner ss -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $out/setup_ss.rpt
    report_checks -path_delay max -corner ss -group_path_count 500 -endpoint_path_count 1 -sort_by_slack \
        -format end -digits 1 > $out/setup_ends_ss.rpt
    report_checks -path_delay max -corner ff -group_path_count 100 -endpoint_path_count 1 -sort_by_slack \
        -format end -digits 1 > $out/setup_ends_ff.rpt
    report_checks -path_delay min -corner ff -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $out/hold_ff.rpt
    foreach corner {ff ss} {
        report_checks -path_delay min -corner $corner -group_path_count 500 -endpoint_path_count 1 -sort_by_slack \
            -format end -digits 1 > $out/hold_ends_$corner.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
    report_wns -max > $out/wns.rpt
    report_tns -max > $out/tns.rpt
    check_setup -verbose > $out/check_setup.rpt
}

# NETS
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc save_stage {out} {
    write_db $out/$::top.odb
    write_def $out/$::top.def
    write_verilog -remove_cells $::tap_cell $out/$::top.v
}
