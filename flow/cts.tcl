source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/clocks.tcl

set block [ord::get_db_block]

# CLOCK WIRES
# The platform prices every clock wire at 51 ohm/um, while the trunks go on M5 and above at 19.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the macros a tree of their own, balanced against the registers. Their
# clock pins come off the net here and are hung on the register tree once it is built. A macro that
# is clocked through a gate keeps its gate, whose clock pin comes off the tree too.
proc driving_clock_gate {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    foreach other [$net getITerms] {
        if {[[$other getMTerm] getIoType] ne "OUTPUT"} continue
        if {[string match ICG* [[[$other getInst] getMaster] getName]]} { return [$other getInst] }
    }
    return {}
}

set srams {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set gate [driving_clock_gate [$inst findITerm clk]]
    [$inst findITerm clk] disconnect
    if {$gate ne ""} {
        [$gate findITerm CLK] disconnect
        dict set sram_gates [$inst getName] $gate
    }
    lappend srams $inst
}

# SPARE FLOPS OFF THE TREE
# Spare flops stand alone in the lane channels and the middles of the macro columns, and as sinks
# of the tree builder they gave their clusters one buffer stage less than the rest, which raised
# the skew of clk from 9.9 to 26.3 ps in the 400G grade. With SPARE_FLOPS_ON_LEAVES set they come
# off the net here and are hung on the nearest leaf of their clock once the tree is built.
set spare_flops {}
if {[info exists ::env(SPARE_FLOPS_ON_LEAVES)] && $::env(SPARE_FLOPS_ON_LEAVES)} {
    foreach inst [$block getInsts] {
        if {![string match spare_*_flop [$inst getName]]} continue
        set clock_pin [$inst findITerm CLK]
        lappend spare_flops [list $inst [[$clock_pin getNet] getName]]
        $clock_pin disconnect
    }
}

# TREES
# With CTS_BALANCED set the tree is balanced without regard to the data paths. The skew that the tree
# builder spends on timing is chosen before the SRAM branch and the delay stages below go in, and
# in release 1.3 that tree read 27 ps worse at SS after repair than the balanced one.
set tree_options {}
if {[info exists ::env(CTS_BALANCED)] && $::env(CTS_BALANCED)} { lappend tree_options -no_timing }
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -no_gate_clones \
    {*}$tree_options
set ::clock_tree_built 1

# A spare flop takes the leaf of the nearest register on a leaf that drives registers alone, since
# leaves that also drive clock gates sit a stage higher in the tree.
set leaf_sinks {}
foreach leaf [$block getInsts] {
    if {![regexp {^clkbuf_leaf_\d+_(.+)$} [$leaf getName] -> clock]} continue
    set net [[$leaf getFirstOutput] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $leaf} continue
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { set sinks {}; break }
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $clock $x $y $net]
    }
    lappend leaf_sinks {*}$sinks
}
foreach spare $spare_flops {
    lassign $spare inst clock
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    set nearest {}
    foreach sink $leaf_sinks {
        lassign $sink sink_clock sink_x sink_y net
        if {$sink_clock ne $clock} continue
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $net] }
    }
    if {$nearest eq ""} { error "no leaf of $clock for [$inst getName]" }
    [$inst findITerm CLK] connect [lindex $nearest 1]
}
if {[llength $spare_flops]} {
    puts "[llength $spare_flops] spare flops hung on the nearest leaf of their clock"
}
estimate_parasitics -placement

# SRAM CLOCKS
# The macros hang on the output of the tree's root buffer, through a buffer for each column and one
# beside each clock pin. Hung lower in the tree, or with fewer stages, they came no earlier than
# their lane registers, because 100 um of clock wire here costs about as much as the three stages
# of tree below the root. So buffers go between the root buffer and the rest of the register tree
# instead, one at a time, until every macro leads the lane registers that feed it by the required
# time at FF.
set units [$block getDbUnitsPerMicron]
set clock_root [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set root_net [[$clock_root getFirstOutput] getNet]
set register_loads [lmap iterm [$root_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]

proc place_buffer {master name input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    # A net named like its driving cell makes the parasitics reader look for pins on the cell.
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $input
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $output
}

set columns {}
foreach inst $srams {
    dict lappend columns [[$inst getBBox] xMin] $inst
}
set offset [expr {round(($macro_halo + 1.0) * $units)}]
set column_index 0
dict for {left macros} $columns {
    set ys [lmap inst $macros { lindex [[$inst findITerm clk] getAvgXY] 2 }]
    set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set column_net [place_buffer $clock_root_buffer sram_clock_column_$column_index $root_net [expr {$left - 2 * $offset}] $middle]
    foreach inst $macros {
        lassign [[$inst findITerm clk] getAvgXY] found x y
        set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]_clock
        set input $column_net
        # A gate goes between the column's branch and the macro's own buffer, so that every clock
        # edge of the macro passes it and the gate never drives the macro pin's load itself.
        if {[dict exists $sram_gates [$inst getName]]} {
            set gate [dict get $sram_gates [$inst getName]]
            [$gate findITerm CLK] connect $column_net
            set input [[$gate findITerm GCLK] getNet]
            $gate setLocation [expr {round($x - 2 * $offset)}] [expr {round($y)}]
            $gate setPlacementStatus PLACED
        }
        [$inst findITerm clk] connect [place_buffer [lindex $clock_buffers 1] $name $input [expr {$x - $offset}] $y]
    }
    incr column_index
}

set hangs [lmap inst $srams { set macro [sta::db_inst_to_sta $inst]; list $macro [sram_feeders $macro] }]
foreach hang $hangs {
    if {![llength [lindex $hang 1]]} { error "no lane register feeds [get_full_name [lindex $hang 0]]" }
}
proc least_lead {hangs corner} {
    set least {}
    foreach hang $hangs {
        set lead [lindex [sram_lead {*}$hang $corner] 0]
        if {$least eq "" || $lead < $least} { set least $lead }
    }
    return $least
}

# The lead is judged on global routes. Placement estimates put the long branch nets on M5 and
# read the routed lead about 12 ps short at FF, which would buy a stage of delay that SS pays for:
# the macro's clock-to-output is the same at every corner, so each picosecond of lead at SS comes
# off the hold margin of the registers that take its read word.
proc routed_lead {hangs corner} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
    least_lead $hangs $corner
}

lassign [$clock_root getLocation] root_x root_y
set delay_location [list [expr {double($root_x) / $units + 2.0}] [expr {double($root_y) / $units}]]
set lead_target [expr {$sram_clock_lead + $sram_lead_reserve}]
set lead [routed_lead $hangs ff]
set delays 0
while {$lead < $lead_target} {
    if {$delays == 6} { error "the macros lead their lane registers by only $lead ps at FF" }
    set loads [lmap iterm $register_loads { sta::db_to_sta_pin $iterm }]
    set delay [insert_buffer -load_pins $loads -buffer_cell [get_lib_cells */$clock_root_buffer] \
        -buffer_name clk_delay -net_name clk_delay_net -location $delay_location]
    set register_loads [list [$delay getFirstInput]]
    incr delays
    set lead [routed_lead $hangs ff]
}
puts [format "register tree delayed by %d buffers, least SRAM lead %.1f ps at FF, %.1f ps at SS" \
    $delays $lead [least_lead $hangs ss]]
estimate_parasitics -placement

# AXI CLOCK ROOT
# axi_clk reaches its port with its edges aligned to clk, but its tree is shallower. Buffers between
# the port and the tree's root bring its mean arrival to that of clk at SS, so that the 20 ps
# allowed between the ports is all that the crossings see.
set axi_port [$block findBTerm axi_clk]
set root [[lindex [[$axi_port getNet] getITerms] 0] getInst]
lassign [$root getLocation] root_x root_y
set lag [expr {[mean_arrival clk ss] - [mean_arrival axi_clk ss]}]
set step 0.0
for {set count 0} {$count < 12} {incr count} {
    if {$lag < ($step > 0 ? $step / 2 : 10.0)} break
    set buffer [insert_buffer -net [get_nets [[$axi_port getNet] getName]] -buffer_cell [get_lib_cells */$clock_root_buffer] \
        -buffer_name axi_clk_delay -net_name axi_clk_delay_net \
        -location [list [expr {double($root_x) / $units}] [expr {double($root_y) / $units}]]]
    estimate_parasitics -placement
    set before $lag
    set lag [expr {[mean_arrival clk ss] - [mean_arrival axi_clk ss]}]
    set step [expr {$before - $lag}]
}
puts [format "axi_clk root delayed by %d buffers, %.1f ps behind clk at SS" $count $lag]

# SCAN ENABLE TREE
# Placement left scan_en with a chain of repair buffers and inverter pairs. They are taken out and
# the pins get a tree of their own: leaves drive pins close together, and each level above drives a
# few buffers, all found by splitting the pins at the median of the longer side.
proc split_groups {items size} {
    if {[llength $items] <= $size} { return [list $items] }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 $half-1] $size] [split_groups [lrange $sorted $half end] $size]
}

set enable [$block findNet scan_en]
set sinks {}
set repeaters {}
set pending [list [list $enable 0]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            lappend repeaters $inst
            lappend pending [list [[$inst getFirstOutput] getNet] [expr {$inverted ^ [string match INV* $master]}]]
        } else {
            if {$inverted} { error "scan_en reaches [$inst getName] inverted" }
            lappend sinks $iterm
        }
    }
}
foreach inst $repeaters {
    set net [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

set items {}
foreach iterm $sinks {
    $iterm disconnect
    lassign [$iterm getAvgXY] found x y
    lappend items [list $x $y $iterm]
}
set level 0
while {1} {
    set size [expr {$level ? $scan_enable_branch : $scan_enable_leaf}]
    if {$level && [llength $items] <= $size} break
    set master [[ord::get_db] findMaster [lindex $clock_buffers [expr {$level ? 1 : 0}]]]
    set next {}
    foreach group [split_groups $items $size] {
        set name scan_enable_${level}_[llength $next]
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm Y] connect $net
        foreach item $group { [lindex $item 2] connect $net }
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list $x $y [$buffer findITerm A]]
    }
    set items $next
    incr level
}
foreach item $items { [lindex $item 2] connect $enable }
puts "scan_en: [llength $repeaters] repair cells out, [llength $sinks] pins on a tree of $level levels"

global_connect
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# Port delays now count from the registers' mean clock arrival at each corner.
read_sdc $::env(SDC)

# REPAIR
hold_slvt_cap
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
hold_slvt_cap
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
# Clock arrivals are reported on global routes, as the lead was judged.
stage_reports $out
save_stage $out
global_route -allow_congestion
estimate_parasitics -global_routing
clock_reports $out
