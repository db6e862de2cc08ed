source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row_height 0.270
set site_width 0.054

# OUTLINE
# The die is the one fixed at RTL freeze. A netlist that no longer fits it at a sane utilization
# stops here, since the outline may only change with a new freeze.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set start_utilization [expr {$cell_area / ($core_width * $core_height)}]
puts [format "starting utilization %.2f%% of the fixed core" [expr {100 * $start_utilization}]]
if {$start_utilization > $max_utilization} {
    error [format "the cells need %.1f%% of the fixed %.3f x %.3f um core, above the %.0f%% limit; the outline is fixed at RTL freeze" \
        [expr {100 * $start_utilization}] $core_width $core_height [expr {100 * $max_utilization}]]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit/openRoad/make_tracks.tcl
restrict_routing

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# MACROS
# The macros are taken in the lanes' name order: lane 0 is level 0, and lanes 2k-1 and 2k are the
# rows of level k. Each column holds whole levels, as many as fit its height, and the columns run
# east from the front strip with their pins facing west. A column is split into an upper and a
# lower stack, each flush with the core edge, which leaves the widest gap between them for tapped
# rows and for M4 routes across the column.
set names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} { lappend names [$inst getName] }
}
set macros [lmap name [lsort -dictionary $names] { $block findInst $name }]
if {![llength $macros]} { error "no instance of $macro_master" }
set macro_master_db [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master_db getWidth]) / $units}]
set macro_height [expr {double([$macro_master_db getHeight]) / $units}]
set per_column 1
while {($per_column + 1) * $macro_height + ($per_column - 1) * 2 * $macro_halo <= $core_height} { incr per_column }

set levels [list [lrange $macros 0 0]]
for {set lane 1} {$lane < [llength $macros]} {incr lane 2} {
    lappend levels [lrange $macros $lane [expr {$lane + 1}]]
}
set columns {}
set column {}
foreach level $levels {
    if {[llength $column] + [llength $level] > $per_column} {
        lappend columns $column
        set column {}
    }
    lappend column {*}$level
}
lappend columns $column

set pitch [expr {($core_width - $front_strip) / [llength $columns]}]
set channel [expr {$pitch - $macro_width}]
if {$channel < 2 * $macro_halo + 1.0} { error "lane channels of $channel um leave no room beside the macros" }

set stacks {}
set index 0
foreach column $columns {
    incr index
    set x [expr {$core_left + $front_strip + $index * $pitch - $macro_width}]
    set x [expr {$site_width * round($x / $site_width)}]
    set upper [lrange $column 0 [expr {([llength $column] + 1) / 2 - 1}]]
    set lower [lrange $column [llength $upper] end]
    set y [expr {$core_top - $macro_height}]
    set y [expr {$core_bottom + $row_height * floor(($y - $core_bottom) / $row_height)}]
    set placed {}
    foreach inst $upper {
        lappend placed [list $inst $x $y]
        set y [expr {$y - $macro_height - 2 * $macro_halo}]
        set y [expr {$core_bottom + $row_height * floor(($y - $core_bottom) / $row_height)}]
    }
    set y $core_bottom
    foreach inst [lreverse $lower] {
        lappend placed [list $inst $x $y]
        set y [expr {$y + $macro_height + 2 * $macro_halo}]
        set y [expr {$core_bottom + $row_height * ceil(($y - $core_bottom) / $row_height)}]
    }
    foreach item $placed {
        lassign $item inst x y
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
        $inst setPlacementStatus FIRM
    }
    lappend stacks [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
        [lmap item $placed { lindex $item 0 }]]
}

# KEEP-OUTS
# Rows are cut around each macro by the halo. A gap between two macros, or between a macro and the
# core edge, that is narrower than a tapped row needs gets a soft blockage.
foreach stack $stacks {
    set box [[lindex $stack 0] getBBox]
    set left [expr {max($core_left, double([$box xMin]) / $units - $macro_halo)}]
    set right [expr {min($core_right, double([$box xMax]) / $units + $macro_halo)}]
    set below $core_bottom
    foreach inst [concat $stack {{}}] {
        set above [expr {$inst eq "" ? $core_top : double([[$inst getBBox] yMin]) / $units}]
        set gap [expr {$above - $below}]
        if {$gap > 0.001 && $gap < $open_gap} {
            create_blockage -region [list $left $below $right $above] -soft
        }
        if {$inst ne ""} { set below [expr {double([[$inst getBBox] yMax]) / $units}] }
    }
}

# TAPS AND TIES
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
insert_tiecells $tie_low -prefix TIE_LO_
insert_tiecells $tie_high -prefix TIE_HI_

# PINS
# Every pin is on the west edge in the order of the configuration: the register interface, the
# parser, the core clock and reset, the policer, then scan. Pins alternate between the two pin
# layers and are spread evenly over the core's height.
set buses {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        dict lappend buses $base [list $bit $name]
    } else {
        dict lappend buses $name [list 0 $name]
    }
}
set pins {}
foreach base $pin_order {
    if {![dict exists $buses $base]} { error "port $base is not in the design" }
    foreach bit [lsort -integer -index 0 [dict get $buses $base]] { lappend pins [lindex $bit 1] }
    dict unset buses $base
}
if {[dict size $buses]} { error "ports without a place in the pin order: [dict keys $buses]" }

set tech [[ord::get_db] getTech]
set step [expr {($core_height - 2.0) / [llength $pins]}]
set index 0
foreach pin $pins {
    set layer [$tech findLayer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]]
    lassign [[$block findTrackGrid $layer] getGridY] first second
    set y [expr {($core_top - 1.0 - ($index + 0.5) * $step) * $units}]
    set y [expr {$first + ($second - $first) * round(($y - $first) / ($second - $first))}]
    set width [expr {double([$layer getWidth]) / $units}]
    place_pin -pin_name $pin -layer [$layer getName] -location [list 0 [expr {double($y) / $units}]] \
        -pin_size [list 0.240 $width] -force_to_die_boundary
    incr index
}

# REPORTS
set notes [open $out/floorplan.rpt w]
puts $notes [format "cell_and_macro_area_um2 %.1f" $cell_area]
puts $notes [format "core_um %.3f x %.3f" $core_width $core_height]
puts $notes [format "starting_utilization %.4f" $start_utilization]
puts $notes [format "columns %d, lane channel %.2f um, front strip %.2f um" [llength $columns] $channel $front_strip]
foreach stack $stacks {
    foreach inst $stack {
        set box [$inst getBBox]
        puts $notes [format "macro %s at %.3f %.3f %s" [$inst getName] \
            [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] [$inst getOrient]]
    }
}
close $notes
stage_reports $out
save_stage $out
