source $::env(FLOW_DIR)/eco_cells.tcl
source $::env(FLOW_DIR)/spares.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $units)}]

# REGIONS
# The front strip and the channel west of every macro column span the core's height, as in the
# spares of release 1.1. A column whose upper and lower stacks leave a gap that the floorplan kept
# open for tapped rows adds that gap, halo to halo, as a region of its own.
set columns {}
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$box xMax]]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set strip_edge [expr {[$core xMin] + round($front_strip * $units)}]
set regions [list [list front_strip [$core xMin] $strip_edge [$core yMin] [$core yMax]]]
set west $strip_edge
set index 0
foreach edge [lsort -integer [dict keys $columns]] {
    set stack [lsort -integer -index 0 [dict get $columns $edge]]
    set east [tcl::mathfunc::max {*}[lmap macro $stack { lindex $macro 2 }]]
    lappend regions [list channel_$index $west [expr {$edge - $halo}] [$core yMin] [$core yMax]]
    set below ""
    foreach macro $stack {
        lassign $macro macro_bottom macro_top
        if {$below ne "" && $macro_bottom - $below >= round($open_gap * $units)} {
            lappend regions [list middle_$index [expr {$edge - $halo}] [expr {min($east + $halo, [$core xMax])}] \
                $below $macro_bottom]
        }
        set below $macro_top
    }
    set west [expr {$east + $halo}]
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
    lassign [eco_cells::center $inst] x y
    foreach region $regions {
        lassign $region name x0 x1 y0 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { dict lappend logic $name $y }
    }
}

# CLUSTERS
# The cluster of release 1.1: two inverters, a buffer, a NAND, a NOR, two and-or cells and a scan
# flop, with a tie cell for their inputs. About 1% of the logic cells are spares. Every region gets
# at least one cluster, and the rest go by largest remainder of each region's share of the logic.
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
set spare_tie TIELOx1_ASAP7_75t_L
set cluster_count [expr {max(1, round(0.01 * $cells / ([dict size $cluster] + 1)))}]

set in_regions [tcl::mathop::+ {*}[lmap heights [dict values $logic] { llength $heights }]]
set shares {}
set remainders {}
set given 0
foreach region $regions {
    set name [lindex $region 0]
    set exact [expr {double($cluster_count) * [llength [dict get $logic $name]] / $in_regions}]
    dict set shares $name [expr {max(1, int($exact))}]
    incr given [dict get $shares $name]
    lappend remainders [list $name [expr {$exact - int($exact)}]]
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $cluster_count} break
    dict incr shares [lindex $item 0]
    incr given
}

# CLOCK NETS BEFORE THE TREE
# A spare flop takes the clock that most of the 16 nearest scan flops use. It joins the nearest
# net of that clock that no clock gate drives, so that it runs whenever the domain does.
set flops {}
set free_nets {}
set judged {}
foreach inst [$block getInsts] {
    if {![eco_cells::is_scan_flop $inst]} continue
    set point [eco_cells::center $inst]
    set net [[$inst findITerm CLK] getNet]
    lappend flops [list {*}$point [eco_cells::clock_port [$inst findITerm CLK]]]
    if {$net eq "NULL"} continue
    if {![dict exists $judged [$net getName]]} {
        lassign [eco_cells::driver $net] kind found
        dict set judged [$net getName] [expr {$kind eq "port" ? $found : [eco_cells::leaf_domain $net]}]
    }
    set domain [dict get $judged [$net getName]]
    if {$domain ne ""} { dict lappend free_nets $domain [list {*}$point $net] }
}

# PLACEMENT AND TIES
# Each cluster sits at the middle of an equal share of its region's logic, taken from south to
# north. Every cell takes the free site nearest to that point, clear of cells, taps, halos and
# blockages.
set spares {}
set number 0
foreach region $regions {
    lassign $region name x0 x1 y0 y1
    set segments {}
    foreach segment [spares::free_segments $block $x0 $x1 $keepouts $occupied] {
        set y [lindex $segment 0]
        if {$y >= $y0 && $y + $row_height <= $y1} { lappend segments $segment }
    }
    set count [dict get $shares $name]
    set heights [lsort -integer [dict get $logic $name]]
    for {set step 0} {$step < $count} {incr step} {
        set cx [expr {($x0 + $x1) / 2}]
        set cy [expr {[llength $heights] ? [lindex $heights [expr {int(($step + 0.5) * [llength $heights] / $count)}]] \
            : ($y0 + $y1) / 2}]
        set members [list [list tie spare_tie_$number $spare_tie]]
        foreach {role master} $cluster { lappend members [list $role spare_${number}_$role $master] }
        set tie_net ""
        foreach member $members {
            lassign $member role cell_name master_name
            set master [[ord::get_db] findMaster $master_name]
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
        incr number
    }
}

# SPARE FLOPS
# Flops are left without dont_touch, so that the tree builder buffers their clock pins like any
# other sink. Stitching puts each flop between two flops of its domain and keeps the chains within
# 10% of each other, and a chain's last flop stays where it was.
set notes {}
foreach spare $spares {
    lassign $spare inst region role
    if {$role ne "flop"} continue
    set point [eco_cells::center $inst]
    set nearest [lrange [lsort -integer -index 0 [lmap flop $flops {
        list [eco_cells::distance $point [lrange $flop 0 1]] [lindex $flop 2]
    }]] 0 15]
    set votes {}
    foreach item $nearest { dict incr votes [lindex $item 1] }
    set domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    if {![dict exists $free_nets $domain]} { error "no ungated net of $domain drives a scan flop" }
    set clock_net [lindex [lsort -integer -index 0 [lmap candidate [dict get $free_nets $domain] {
        list [eco_cells::distance $point [lrange $candidate 0 1]] [lindex $candidate 2]
    }]] 0 1]
    [$inst findITerm CLK] connect $clock_net
    set chain [stitch_flop $block $inst]
    lappend notes [format "flop %s %s net %s chain %d at %.2f %.2f um" [$inst getName] $domain [$clock_net getName] \
        $chain {*}[lmap value $point { spares::um $block $value }]]
}

# SUPPLIES AND LEGALITY
global_connect
check_placement -verbose
estimate_parasitics -placement

# REPORTS
# The chain report of the stage is written again from the stitched database, spares included.
write_chain_report $block $out/chains.rpt
lassign [eco_cells::trace_chains $block] chains
set lengths [lmap stages $chains { eco_cells::chain_length $stages }]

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
puts $report [format "%-12s %-14s %-14s %8s [join [lmap master [dict keys $masters] { format %8s $master }] { }] %6s" \
    region x_um y_um clusters total]
foreach region [concat $regions {{total {} {} {} {}}}] {
    lassign $region name x0 x1 y0 y1
    set row {}
    set sum 0
    foreach master [dict keys $masters] {
        set value [expr {[dict exists $table $name,$master] ? [dict get $table $name,$master] : 0}]
        lappend row [format %8d $value]
        incr sum $value
    }
    set spans [lmap {low high} [list $x0 $x1 $y0 $y1] {
        expr {$low eq "" ? "" : [format "%.2f-%.2f" [spares::um $block $low] [spares::um $block $high]]}
    }]
    set clusters [expr {$name eq "total" ? $number : [dict get $shares $name]}]
    puts $report [format "%-12s %-14s %-14s %8d [join $row { }] %6d" $name {*}$spans $clusters $sum]
}
foreach note $notes { puts $report $note }
puts $report "chain lengths $lengths"
close $report
puts "spares: [llength $spares] cells in $number clusters, chain lengths $lengths"
