set ::clock_tree_built 1
source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/clocks.tcl
source $::env(FLOW_DIR)/eco_cells.tcl
source $::env(FLOW_DIR)/spares.tcl

set block [ord::get_db_block]
set_wire_rc -clock -layer $clock_wire_layer
set stage_start [clock milliseconds]
set step_times {}

proc step_done {name} {
    global step_start step_times
    set now [clock milliseconds]
    lappend step_times $name [expr {($now - $step_start) / 1000.0}]
    puts "ECO step $name: [format %.1f [expr {($now - $step_start) / 1000.0}]] s"
    set step_start $now
}
set step_start $stage_start

proc is_filler {inst} { expr {[[$inst getMaster] getType] eq "CORE_SPACER"} }

# Name, master, location and orientation of every cell, fillers apart.
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_filler $inst]} continue
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# START STATE
# Fillers are taken out for the patch and put back under their own names where their sites stay
# free, so that the frozen placement check sees as few changes as possible.
set start [cell_state]
set start_fillers {}
foreach inst [$block getInsts] {
    if {![is_filler $inst]} continue
    lappend start_fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental
step_done start

# PATCH NETLIST
source $out/patch.tcl
set patch_nets {}
set new_cells {}
set ties 0

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "the database has no cell $name" }
    return $inst
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "the kit has no cell $name" }
    return $master
}

# An input port's net, or the output of its port buffer where the flow placed one. Hold repair
# turns some port buffers into delay cells (HB*), which serve as buffers here too.
proc port_signal {name} {
    set net [port_net [ord::get_db_block] $name]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[regexp {^(BUF|HB)} [[$buffer getMaster] getName]] && [llength [$buffer getITerms]] <= 4} {
            set output [[$buffer findITerm Y] getNet]
            if {$output ne "NULL" && [llength [$output getBTerms]] == 0} { return $output }
        }
    }
    return $net
}

# The database net of a reference of the patch: {new NAME}, {pin CELL PIN}, {port NAME} or
# {constant 0|1}. Each constant gets a tie cell of its own, placed with its load later.
proc signal_net {signal} {
    global patch_nets block ties new_cells tie_high tie_low
    lassign $signal kind name pin
    switch $kind {
        new {
            if {![dict exists $patch_nets $name]} { dict set patch_nets $name [odb::dbNet_create $block $name] }
            return [dict get $patch_nets $name]
        }
        pin {
            return [output_net $block [find_inst $name] $pin]
        }
        port {
            return [port_signal $name]
        }
        constant {
            lassign [split [expr {$name ? $tie_high : $tie_low}] /] master output
            incr ties
            set tie [odb::dbInst_create $block [find_master $master] eco_tie_$ties]
            set net [odb::dbNet_create $block eco_tie_${ties}_net]
            [$tie findITerm $output] connect $net
            lappend new_cells $tie
            return $net
        }
    }
    error "unknown reference $signal"
}

foreach cell $patch_cells {
    lassign $cell name master origin outputs inputs
    set inst [odb::dbInst_create $block [find_master $master] $name]
    foreach connection [concat $outputs $inputs] {
        lassign $connection pin signal
        [$inst findITerm $pin] connect [signal_net $signal]
    }
    lappend new_cells $inst
}

# New registers are scan flops from the start, as the scan stage makes them.
set new_flops {}
foreach flop $patch_flops {
    lassign $flop name master source clock data output
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.+)$} $master -> drive vt]} { error "register $source maps to $master" }
    set inst [odb::dbInst_create $block [find_master SDFHx${drive}_ASAP7_75t_$vt] $name]
    [$inst findITerm D] connect [signal_net $data]
    [$inst findITerm QN] connect [signal_net $output]
    lappend new_cells $inst
    lappend new_flops [list $inst $clock]
}

# CHANGED ENDPOINTS
# Each changed endpoint takes its new net. The old net is swept back from there when nothing else
# reads it.
set old_nets {}
foreach endpoint $patch_endpoints {
    lassign $endpoint target signal
    set net [signal_net $signal]
    if {[lindex $target 0] eq "port"} {
        set bterm [$block findBTerm [lindex $target 1]]
        set iterm [[$bterm getNet] getITerms]
        set driver [lmap item $iterm { if {[$item isOutputSignal]} { set item } else continue }]
        # An output with a port buffer keeps it, and the buffer's input takes the new net.
        if {[llength $driver] == 1 && [string match BUF* [[[lindex $driver 0] getInst] getMaster] getName]]} {
            set iterm [[[lindex $driver 0] getInst] findITerm A]
        } else {
            lappend old_nets [[$bterm getNet] getName]
            $bterm disconnect
            $bterm connect $net
            continue
        }
    } else {
        set iterm [[find_inst [lindex $target 1]] findITerm [lindex $target 2]]
    }
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    if {$old ne "NULL"} { lappend old_nets [$old getName] }
}
foreach name $patch_removed {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend old_nets [[$iterm getNet] getName] }
    }
    odb::dbInst_destroy $inst
}

# SWEEP
# Gates that drive nothing go, back along their inputs. Registers, macros, taps, fill, clock tree
# cells and port buffers stay, and so does any cell that still drives a load.
proc keeps_cell {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} { return 1 }
    if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]] || [string match DLL* [$master getName]] || [string match ICG* [$master getName]]} { return 1 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} { return 1 }
    }
    return 0
}

proc read_by_anything {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

set swept {}
set queue $old_nets
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [read_by_anything $net]} continue
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [keeps_cell $driver]} continue
    set outputs_read 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [read_by_anything [$iterm getNet]]} { set outputs_read 1 }
    }
    if {$outputs_read} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && [$iterm isInputSignal] && [$other getSigType] ni {POWER GROUND}} { lappend inputs [$other getName] }
    }
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && [$iterm isOutputSignal]} { odb::dbNet_destroy $other }
    }
    lappend swept [$driver getName]
    odb::dbInst_destroy $driver
    lappend queue {*}$inputs
}
puts "patch: [llength $new_cells] cells added, [llength $swept] swept"
step_done patch

# INITIAL PLACEMENT
# A new cell starts at the centroid of the placed pins on its nets. Cells that only meet other new
# cells take their place in later passes.
proc pin_centroid {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE"} continue
            lassign [$other getAvgXY] found x y
            if {!$found} { lassign [$owner getLocation] x y }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {!$found} continue
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {!$count} { return {} }
    list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

set unplaced $new_cells
for {set pass 0} {$pass < 10 && [llength $unplaced]} {incr pass} {
    set left {}
    foreach inst $unplaced {
        set place [pin_centroid $inst]
        if {![llength $place]} {
            lappend left $inst
            continue
        }
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
    }
    set unplaced $left
}
if {[llength $unplaced]} { error "no place found for [lmap inst $unplaced { $inst getName }]" }

# NEW FLOPS
# A new register is clocked from the nearest leaf of its domain's tree and stitched into a chain of
# that domain, which also gives it scan enable.
foreach entry $new_flops {
    lassign $entry inst clock
    if {[lindex $clock 0] ne "port"} { error "[$inst getName] is clocked from $clock, which only ports may be" }
    lassign [eco_cells::center $inst] x y
    [$inst findITerm CLK] connect [nearest_clock_leaf $block [lindex $clock 1] $x $y]
    set chain [stitch_flop $block $inst]
    puts "[$inst getName] stitched into chain $chain"
}

# SPARES
# ECO_SPARES=0 leaves them out, for a start that carries its own spares under the same names.
if {![info exists ::env(ECO_SPARES)] || $::env(ECO_SPARES)} {
    puts "spares: [add_spares $block $out] cells"
}
step_done placement_start

# REPAIR AND ROUTING STEPS
# Cells that kept their place and size are locked, so that only new and resized cells move.
proc legalize {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::start $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $::start $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Nets on a cell that is new, resized or moved since a state, and nets whose pins changed.
proc touched_nets {state extra} {
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[is_filler $inst]} continue
        if {[dict exists $state $name] && [dict get $state $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    foreach name $extra {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL"} { dict set touched $name $net }
    }
    return $touched
}

proc reroute {touched} {
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
}

# LEGALIZATION AND GLOBAL ROUTES
# The patch is legalized and its nets routed globally before repair, so that repair sees their
# wires. Nets whose old endpoints or swept drivers left them lose their wires too, since these
# would end in the open.
legalize
set patched [cell_state]
set rerouted [touched_nets $start [concat $old_nets [changed_scan_nets]]]
reroute $rerouted
step_done placement

# TIMING REPAIR ON GLOBAL ROUTES
# Start cells are held as they are for the repair, so that it buffers and sizes only the patch.
global_route -start_incremental
estimate_parasitics -global_routing
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
}
hold_slvt_cap
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,buffer,swap,vt_swap"
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
foreach inst $held { $inst setDoNotTouch 0 }
legalize
set repaired [touched_nets $patched {}]
reroute $repaired
set rerouted [dict merge $rerouted $repaired]
step_done repair

# DETAILED ROUTE
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
step_done route

# FILL
# A start filler comes back under its own name where no new, moved or resized cell covers its
# sites. New fillers close the remaining gaps.
set final [cell_state]
set covered {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [dict get $start $name] eq [dict get $final $name]} continue
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set lost_fillers {}
foreach filler $start_fillers {
    lassign $filler name master_name x y orient
    set master [find_master $master_name]
    set right [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $covered $y]} {
        foreach span [dict get $covered $y] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $x} { set free 0; break }
        }
    }
    if {!$free} {
        lappend lost_fillers $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect
step_done fill

# CHECKS
check_placement -verbose
drt::check_drc -output_file $out/drc.rpt
write_chain_report $block $out/chains.rpt
save_stage $out
step_done save

# REPORTS
# The database is saved first, since extraction drops the router's patches.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules -for_timing
stage_reports $out
clock_reports $out

# Worst paths into the changed endpoints and the new registers, setup at SS and hold at FF.
set patch_pins {}
foreach endpoint $patch_endpoints {
    lassign [lindex $endpoint 0] kind name pin
    lappend patch_pins [expr {$kind eq "port" ? [get_ports $name] : [get_pins [get_full_name [sta::db_inst_to_sta [find_inst $name]]]/$pin]}]
}
foreach flop $patch_flops {
    lappend patch_pins [get_pins [get_full_name [sta::db_inst_to_sta [find_inst [lindex $flop 0]]]]/D]
}
report_checks -path_delay max -corner ss -to $patch_pins -group_path_count 100 -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 1 > $out/patch_setup_ss.rpt
report_checks -path_delay min -corner ff -to $patch_pins -group_path_count 100 -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 1 > $out/patch_hold_ff.rpt
step_done reports

# FROZEN START CELLS
# Start cells that the patch removed or moved, for the frozen placement check of sign-off. Fillers
# are left out, since that check does not judge them.
set removed {}
set moved {}
set resized {}
dict for {name state} $start {
    if {![dict exists $final $name]} {
        lappend removed $name
    } elseif {[lrange [dict get $final $name] 1 end] ne [lrange $state 1 end]} {
        lappend moved $name
    } elseif {[lindex [dict get $final $name] 0] ne [lindex $state 0]} {
        lappend resized $name
    }
}
set added {}
dict for {name state} $final {
    if {![dict exists $start $name]} { lappend added $name }
}

proc toml_names {channel comment names} {
    if {![llength $names]} return
    puts $channel "    # $comment"
    foreach name [lsort $names] {
        puts $channel "    \"[string map {\\ \\\\ \" \\\"} $name]\","
    }
}

set frozen [open $out/frozen_except.toml w]
set release [expr {[info exists ::env(ECO_RELEASE)] ? $::env(ECO_RELEASE) : "1.1"}]
set copy [expr {[info exists ::env(ECO_FROZEN_COPY)] ? $::env(ECO_FROZEN_COPY) : "signoff/hhd_1_1.frozen.toml"}]
set check [expr {[info exists ::env(ECO_FROZEN_CHECK)] ? $::env(ECO_FROZEN_CHECK) : "eco-frozen-list"}]
puts $frozen "# Written by the functional ECO stage (flow/functional_eco.tcl). $copy is a"
puts $frozen "# committed copy, which make $check holds equal to the rebuilt one."
puts $frozen {[frozen]}
set reason "the functional ECO of release $release sweeps the logic that its changed registers no longer read"
if {[llength $moved]} { append reason ", and legalization moves start cells to make room for the patch" }
puts $frozen "reason = \"$reason\""
puts $frozen "except = \["
toml_names $frozen "dead logic of the changed endpoints, swept after they took the patch" $removed
toml_names $frozen "start cells that legalization moved to make room for the patch" $moved
puts $frozen "\]"
close $frozen

# CHANGES
set elapsed [expr {([clock milliseconds] - $stage_start) / 1000.0}]
set changes [open $out/changes.rpt w]
set kinds {}
foreach name $added {
    set kind [expr {[string match spare_* $name] ? "spare" : [string match eco_tie_* $name] ? "tie" \
        : [string match eco_* $name] ? "patch logic" : [lsearch -exact -index 0 $patch_flops $name] >= 0 ? "new register" : "repair"}]
    dict incr kinds $kind
}
puts $changes "changed_endpoints [llength $patch_endpoints]"
puts $changes "new_registers [llength $patch_flops]"
puts $changes "patch_cells [llength $patch_cells]"
puts $changes "cells_added [llength $added]"
dict for {kind count} $kinds { puts $changes "  $kind $count" }
puts $changes "cells_removed [llength $removed]"
puts $changes "cells_resized [llength $resized]"
puts $changes "cells_moved [llength $moved]"
puts $changes "nets_rerouted [dict size $rerouted]"
puts $changes "fillers_restored $restored of [llength $start_fillers]"
puts $changes "fillers_lost [llength $lost_fillers]"
puts $changes [format "stage_seconds %.1f" $elapsed]
foreach {step seconds} $step_times { puts $changes [format "  %-16s %6.1f" $step $seconds] }

# Command times of the full flow's stages, from their logs, for comparison.
set flow_dir [file dirname [file dirname $::env(STAGE_INPUT)]]
set flow_total 0.0
foreach stage {floorplan scan pdn place cts route eco final} {
    set log $flow_dir/$stage/$stage.log
    if {![file exists $log]} { error "no log of the $stage stage in $flow_dir" }
    set seconds 0.0
    set channel [open $log]
    foreach line [split [read $channel] \n] {
        if {[regexp {LPN-0001\] .*: wall ([0-9.]+) s} $line -> wall]} { set seconds [expr {$seconds + $wall}] }
    }
    close $channel
    set flow_total [expr {$flow_total + $seconds}]
    puts $changes [format "flow_%s_command_seconds %.1f" $stage $seconds]
}
puts $changes [format "flow_command_seconds %.1f" $flow_total]
close $changes
