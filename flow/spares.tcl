namespace eval spares {
    # Free stretches of rows inside an x range, as {y x0 x1 orient site}, on the site grid. Fill
    # counts as free, since the ECO stage removes it before legalizing.
    proc free_segments {block x0 x1 keepouts occupied} {
        set segments {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            set left [expr {max([$box xMin], $x0)}]
            set right [expr {min([$box xMax], $x1)}]
            if {$right <= $left} continue
            set y [$box yMin]
            set taken {}
            foreach zone $keepouts {
                lassign $zone zx0 zy0 zx1 zy1
                if {$zy0 < [$box yMax] && $zy1 > $y} { lappend taken [list $zx0 $zx1] }
            }
            if {[dict exists $occupied $y]} { lappend taken {*}[dict get $occupied $y] }
            set grid [list [lindex [$row getOrigin] 0] [[$row getSite] getWidth] $y [$row getOrient]]
            foreach interval [lsort -integer -index 0 $taken] {
                lassign $interval a b
                if {$a > $left} { lappend segments {*}[snap $grid $left [expr {min($a, $right)}]] }
                set left [expr {max($left, $b)}]
                if {$left >= $right} break
            }
            if {$left < $right} { lappend segments {*}[snap $grid $left $right] }
        }
        return $segments
    }

    proc snap {grid left right} {
        lassign $grid origin site y orient
        set start [expr {$origin + (($left - $origin + $site - 1) / $site) * $site}]
        set end [expr {$origin + (($right - $origin) / $site) * $site}]
        if {$end - $start < $site} { return {} }
        list [list $y $start $end $orient $site]
    }

    # The free place nearest to a point that fits a cell, cut out of the segments. Returns the
    # place {x y orient} and the segments that are left.
    proc take {segments width height cx cy} {
        set best -1
        set index 0
        foreach segment $segments {
            lassign $segment y x0 x1 orient site
            if {$x1 - $x0 >= $width} {
                set x [expr {min(max($cx - $width / 2, $x0), $x1 - $width)}]
                set x [expr {$x0 + (($x - $x0) / $site) * $site}]
                set cost [expr {abs($x + $width / 2 - $cx) + abs($y + $height / 2 - $cy)}]
                if {$best < 0 || $cost < $best_cost} {
                    set best $index
                    set best_cost $cost
                    set place $x
                }
            }
            incr index
        }
        if {$best < 0} { return {} }
        lassign [lindex $segments $best] y x0 x1 orient site
        set pieces {}
        if {$place > $x0} { lappend pieces [list $y $x0 $place $orient $site] }
        if {$x1 > $place + $width} { lappend pieces [list $y [expr {$place + $width}] $x1 $orient $site] }
        list [list $place $y $orient] [lreplace $segments $best $best {*}$pieces]
    }

    proc um {block value} { expr {double($value) / [$block getDbUnitsPerMicron]} }

    # Standard cells that the spare count is taken from: no fill, taps or macros.
    proc logic_cell {inst} {
        set master [$inst getMaster]
        expr {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}
    }
}

# SPARE CELLS
# Clusters of spare gates and one spare scan flop are spread over the front strip and the channel
# west of every macro column, in proportion to the logic cells that each region holds. Each cell
# gets a free place in its region, so the ECO stage's legalization moves it little.
proc add_spares {block out} {
    set db [ord::get_db]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set halo [expr {round($::macro_halo * $units)}]

    # REGIONS
    # Columns are macros that share a west edge. Each channel runs from the strip or the column to
    # the west, outside the halos, to the halo of its own column.
    set columns {}
    set keepouts {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend columns [$box xMin] [$box xMax]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set strip_edge [expr {[$core xMin] + round($::front_strip * $units)}]
    set regions [list [list front_strip [$core xMin] $strip_edge]]
    set west $strip_edge
    set index 0
    foreach edge [lsort -integer [dict keys $columns]] {
        lappend regions [list channel_$index $west [expr {$edge - $halo}]]
        set west [expr {[tcl::mathfunc::max {*}[dict get $columns $edge]] + $halo}]
        incr index
    }

    # OCCUPANCY
    set occupied {}
    set cells 0
    set logic {}
    foreach region $regions { dict set logic [lindex $region 0] {} }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend occupied $y [list [$box xMin] [$box xMax]]
        }
        if {![spares::logic_cell $inst]} continue
        incr cells
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach region $regions {
            lassign $region name x0 x1
            if {$x >= $x0 && $x < $x1} { dict lappend logic $name [expr {([$box yMin] + [$box yMax]) / 2}] }
        }
    }

    # CLUSTERS
    # One cluster holds two inverters, a buffer, a NAND, a NOR, two and-or cells and a scan flop,
    # with a tie cell for their inputs. About 1% of the logic cells are spares.
    set cluster {
        inv0 INVx2_ASAP7_75t_L
        inv1 INVx2_ASAP7_75t_L
        buf BUFx4_ASAP7_75t_L
        nand2 NAND2x1_ASAP7_75t_L
        nor2 NOR2x1_ASAP7_75t_L
        ao21 AO21x1_ASAP7_75t_L
        ao22 AO22x1_ASAP7_75t_L
        flop SDFHx1_ASAP7_75t_L
    }
    set tie_master TIELOx1_ASAP7_75t_L
    set cluster_count [expr {max(1, round(0.01 * $cells / ([dict size $cluster] + 1)))}]

    # Clusters go to the regions by largest remainder of their share of the logic.
    set in_regions [tcl::mathop::+ {*}[lmap heights [dict values $logic] { llength $heights }]]
    set shares {}
    set remainders {}
    set given 0
    foreach region $regions {
        set name [lindex $region 0]
        set exact [expr {double($cluster_count) * [llength [dict get $logic $name]] / $in_regions}]
        set whole [expr {$exact > 0 ? max(1, int($exact)) : 0}]
        dict set shares $name $whole
        incr given $whole
        lappend remainders [list $name [expr {$exact - int($exact)}]]
    }
    foreach item [lsort -real -decreasing -index 1 $remainders] {
        if {$given >= $cluster_count || [lindex $item 1] == 0} break
        dict incr shares [lindex $item 0]
        incr given
    }

    # DOMAINS OF THE SPARE FLOPS
    # A spare flop takes the clock that most of the 16 nearest scan flops use, which puts axi_clk
    # spares beside the register file.
    set flops {}
    foreach inst [$block getInsts] {
        if {![eco_cells::is_scan_flop $inst]} continue
        lappend flops [list {*}[eco_cells::center $inst] [eco_cells::clock_port [$inst findITerm CLK]]]
    }

    # PLACEMENT AND TIES
    set spares {}
    set number 0
    foreach region $regions {
        lassign $region name x0 x1
        set segments [spares::free_segments $block $x0 $x1 $keepouts $occupied]
        # Each cluster sits at the middle of an equal share of the region's logic, taken from south
        # to north, so that clusters follow the logic along the region.
        set count [dict get $shares $name]
        set heights [lsort -integer [dict get $logic $name]]
        for {set step 0} {$step < $count} {incr step} {
            set cx [expr {($x0 + $x1) / 2}]
            set cy [lindex $heights [expr {int(($step + 0.5) * [llength $heights] / $count)}]]
            set members [list [list tie spare_tie_$number $tie_master]]
            foreach {role master} $cluster { lappend members [list $role spare_${number}_$role $master] }
            set tie_net ""
            foreach member $members {
                lassign $member role cell_name master_name
                set master [$db findMaster $master_name]
                if {$master eq "NULL"} { error "the kit has no cell $master_name" }
                lassign [spares::take $segments [$master getWidth] [$master getHeight] $cx $cy] place segments
                if {$place eq ""} { error "no free site in $name for $cell_name" }
                lassign $place x y orient
                set inst [odb::dbInst_create $block $master $cell_name]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                if {$role eq "tie"} {
                    set tie_net [odb::dbNet_create $block ${cell_name}_low]
                    [$inst findITerm L] connect $tie_net
                } elseif {$role eq "flop"} {
                    [$inst findITerm D] connect $tie_net
                } else {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
                    }
                }
                if {$role ne "flop"} { $inst setDoNotTouch 1 }
                lappend spares [list $inst $name $role]
            }
            eco_cells::touch $tie_net
            incr number
        }
    }

    # SPARE FLOPS
    # Flops are left without dont_touch, which would stop the tree builder at their clock pins.
    set notes {}
    foreach spare $spares {
        lassign $spare inst region role
        if {$role ne "flop"} continue
        lassign [eco_cells::center $inst] x y
        set nearest [lrange [lsort -integer -index 0 [lmap flop $flops {
            list [eco_cells::distance [list $x $y] [lrange $flop 0 1]] [lindex $flop 2]
        }]] 0 15]
        set votes {}
        foreach item $nearest { dict incr votes [lindex $item 1] }
        set domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        set leaf [nearest_clock_leaf $block $domain $x $y]
        [$inst findITerm CLK] connect $leaf
        eco_cells::touch $leaf
        set chain [stitch_flop $block $inst]
        lappend notes [format "flop %s %s leaf %s chain %d at %.2f %.2f um" [$inst getName] $domain [$leaf getName] $chain \
            [spares::um $block $x] [spares::um $block $y]]
    }

    # REPORT
    set table {}
    set masters {}
    foreach spare $spares {
        lassign $spare inst region
        set master [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {}]
        dict incr table $region,$master
        dict incr table total,$master
        dict set masters $master 1
    }
    set report [open $out/spares.rpt w]
    puts $report [format "spares %d in %d clusters, %.2f%% of %d logic cells" [llength $spares] $number \
        [expr {100.0 * [llength $spares] / $cells}] $cells]
    puts $report [format "%-12s %-16s %8s [join [lmap master [dict keys $masters] { format %8s $master }] { }] %6s" \
        region x_um clusters total]
    foreach region [concat $regions {{total {} {}}}] {
        lassign $region name x0 x1
        set row {}
        set sum 0
        foreach master [dict keys $masters] {
            set value [expr {[dict exists $table $name,$master] ? [dict get $table $name,$master] : 0}]
            lappend row [format %8d $value]
            incr sum $value
        }
        set span [expr {$x0 eq "" ? "" : [format "%.2f-%.2f" [spares::um $block $x0] [spares::um $block $x1]]}]
        set clusters [expr {$name eq "total" ? $number : [dict get $shares $name]}]
        puts $report [format "%-12s %-16s %8d [join $row { }] %6d" $name $span $clusters $sum]
    }
    foreach note $notes { puts $report $note }
    close $report
    return [llength $spares]
}
