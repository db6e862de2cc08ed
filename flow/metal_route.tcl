source $::env(FLOW_DIR)/config.tcl

# SCRATCH DATABASE
# The router moves wires of nets that it was not asked to route, clock trunks included, whatever
# their wire type or dont_touch. In this scratch copy every net but the changed ones is turned into
# a special net whose shapes stay as special wires, so that the router only sees them as
# obstructions. Only the changed nets' routes leave this session.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]
set out $::env(STAGE_DIR)

set changed {}
set list [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $list]] \n] { dict set changed $name 1 }
close $list
set patch_nets $changed

# BRANCHES
# A net that only gained pins keeps its wiring, and each cell that it gained is reached by a branch
# routed as a net of its own. The branch ends on a pin laid on the net's nearest wire in the range
# of layers, and the held wire leaves a gap around that pin. The branches' routes are later added
# to the net's own.
set bottom [lindex [split $signal_layers -] 0]
set top $::env(TOP_LAYER)
set tech [[ord::get_db] getTech]
set range {}
for {set level [[$tech findLayer $bottom] getRoutingLevel]} {$level <= [[$tech findLayer $top] getRoutingLevel]} {incr level} {
    dict set range [[$tech findRoutingLayer $level] getName] 1
}

proc box_gap {box x y} {
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    expr {$dx + $dy}
}

set windows {}
set branches {}
set list [open $::env(EXTENDED_NETS)]
set extended_lines [split [string trim [read $list]] \n]
close $list
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]

# The nearest wire of a net in the range that is long enough for a branch pin and not taken.
proc nearest_wire {net inst taken} {
    global walker shape range
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        if {![dict exists $range [$layer getName]]} continue
        set pitch [$layer getPitch]
        set along [expr {[$layer getDirection] eq "HORIZONTAL" ? "x" : "y"}]
        set low [expr {$along eq "x" ? [$shape xMin] : [$shape yMin]}]
        set high [expr {$along eq "x" ? [$shape xMax] : [$shape yMax]}]
        if {$high - $low < 9 * $pitch} continue
        if {[lsearch -exact $taken [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]] >= 0} continue
        set gap [box_gap [$shape getBox] $x $y]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $along $pitch]
        }
    }
    return $best
}

# FREE_NETS names held nets that hemmed in a changed net's pins in an earlier attempt. They are
# routed anew with the changed nets.
set rerouted {}
if {[info exists ::env(FREE_NETS)] && [file exists $::env(FREE_NETS)]} {
    set list [open $::env(FREE_NETS)]
    foreach name [split [string trim [read $list]] \n] {
        if {$name eq ""} continue
        if {[$block findNet $name] eq "NULL"} { error "no net $name to free" }
        dict set rerouted $name 1
    }
    close $list
}

# A net that has no wire left in the range for one of its new cells is routed anew as a whole, so
# its wire is dropped here and it joins the changed nets.
set taken {}
foreach line $extended_lines {
    if {$line eq ""} continue
    lassign $line name cell
    if {[dict exists $rerouted $name]} continue
    set best [nearest_wire [$block findNet $name] [$block findInst $cell] $taken]
    if {$best eq ""} {
        dict set rerouted $name 1
        continue
    }
    lappend taken [lrange $best 1 5]
}
dict for {name value} $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    dict set changed $name 1
    puts "net $name is routed anew, since no held wire is left for a branch to one of its cells"
}
set list [open $out/rerouted_$top.txt w]
puts $list [join [dict keys $rerouted] \n]
close $list

foreach line $extended_lines {
    if {$line eq ""} continue
    set pins [lassign $line name cell]
    if {[dict exists $rerouted $name]} continue
    set net [$block findNet $name]
    set inst [$block findInst $cell]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set taken {}
    foreach {key window} $windows { lappend taken [lrange $window 0 4] }
    set best [nearest_wire $net $inst $taken]
    # Without a held wire in the range the attempt fails, and the next range is tried.
    if {$best eq ""} {
        puts "net $name has no wire on $bottom-$top long enough for a branch to [$inst getName]"
        set result [open $out/route_$top.rpt w]
        puts $result "top_layer $top"
        puts $result "unrouted 1 $name"
        puts $result "violations 0"
        puts $result "held_markers 0"
        close $result
        exit
    }
    lassign $best gap layer_name x0 y0 x1 y1 along pitch
    set centre [expr {$along eq "x" ? min(max($x, $x0 + 4 * $pitch), $x1 - 4 * $pitch) : min(max($y, $y0 + 4 * $pitch), $y1 - 4 * $pitch)}]
    set half [expr {3 * $pitch / 2}]
    set pin_box [expr {$along eq "x" ? [list [expr {$centre - $half}] $y0 [expr {$centre + $half}] $y1] : [list $x0 [expr {$centre - $half}] $x1 [expr {$centre + $half}]]}]
    set branch [odb::dbNet_create $block ${name}_branch_[llength $branches]]
    $branch setSigType SIGNAL
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $branch
    }
    set bterm [odb::dbBTerm_create $branch [$branch getName]_tap]
    $bterm setIoType INOUT
    $bterm setSigType SIGNAL
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] {*}$pin_box
    $bpin setPlacementStatus FIRM
    dict set windows [$branch getName] [list $layer_name $x0 $y0 $x1 $y1 $along $centre [expr {$half + 2 * $pitch}]]
    lappend branches [list [$branch getName] $name $layer_name $x0 $y0 $x1 $y1 $along]
    dict set changed [$branch getName] 1
}
foreach entry $branches { dict unset changed [lindex $entry 1] }
set list [open $out/branches_$top.txt w]
foreach entry $branches { puts $list $entry }
close $list

# A held wire with a branch pin on it is split around the pin.
proc held_segment {special layer x0 y0 x1 y1} {
    global windows
    foreach {branch window} $windows {
        lassign $window name wx0 wy0 wx1 wy1 along centre reach
        if {$name ne [$layer getName] || [list $x0 $y0 $x1 $y1] ne [list $wx0 $wy0 $wx1 $wy1]} continue
        if {$along eq "x"} {
            odb::dbSBox_create $special $layer $x0 $y0 [expr {$centre - $reach}] $y1 NONE
            odb::dbSBox_create $special $layer [expr {$centre + $reach}] $y0 $x1 $y1 NONE
        } else {
            odb::dbSBox_create $special $layer $x0 $y0 $x1 [expr {$centre - $reach}] NONE
            odb::dbSBox_create $special $layer $x0 [expr {$centre + $reach}] $x1 $y1 NONE
        }
        return ""
    }
    odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE
}

# A held net with a non-default rule (the clock tree's) keeps its wider spacing as a wider copy of
# each wire, since special wiring carries no rule.
proc keep_rule_spacing {special net layer box} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} { return 0 }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} { return 0 }
    set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    if {$extra <= 0} { return 0 }
    odb::dbSBox_create $special $layer [expr {[$box xMin] - $extra}] [expr {[$box yMin] - $extra}] \
        [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}] NONE
    return 1
}

set held 0
set held_names {}
set shapes 0
set kept_spacing 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            set layer [$shape getTechLayer]
            held_segment $special $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            incr kept_spacing [keep_rule_spacing $special $net $layer [$shape getBox]]
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    dict set held_names [$net getName] 1
    incr held
}
puts "held $held nets as special wiring, $shapes shapes, $kept_spacing wires with their rule's spacing"
dict for {name value} $changed {
    if {[$block findNet $name] eq "NULL"} { error "changed net $name is missing" }
}

# ROUTING
# The changed nets take the lowest layers that route them cleanly: the layer range is given by the
# stage and grows by one layer an attempt, within the flow's signal layers.
set_routing_layers -signal $bottom-$top
# ALLOW_CONGESTION lets global routing end with overflow left for the detailed router, whose
# markers the attempt then counts.
global_route -congestion_report_file $out/congestion_$top.rpt -verbose {*}[expr {[info exists ::env(ALLOW_CONGESTION)] ? "-allow_congestion" : ""}]
detailed_route -output_drc $out/route_drc_$top.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

set unrouted {}
dict for {name value} $changed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { lappend unrouted $name }
}
# Markers between held nets alone come from the wider copies of the clock wires and from the gaps
# around branch pins, which the final layout fills, and are not counted. Every marker that touches
# a changed net is.
set violations 0
set held_markers 0
if {[file exists $out/route_drc_$top.rpt]} {
    set channel [open $out/route_drc_$top.rpt]
    foreach line [split [read $channel] \n] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        set touches 0
        foreach source [regexp -all -inline {net:\S+} $sources] {
            if {[dict exists $changed [string map {\\ {}} [string range $source 4 end]]]} { set touches 1 }
        }
        if {$touches} { incr violations } else { incr held_markers }
    }
    close $channel
}
puts "routing up to $top: [llength $unrouted] nets unrouted, $violations violations"

# The held nets in markers on changed nets, which a further attempt may free, and every net that
# this attempt routed. A held net is taken when it is in such a marker or has a wire within a
# micron of one, since the detailed router can only clear a crowded spot if its neighbours move.
set blocking {}
set spots {}
set units [$block getDbUnitsPerMicron]
proc freeable {name} {
    global held_names block
    set net [$block findNet $name]
    expr {[dict exists $held_names $name] && [$net getSigType] ne "CLOCK" && [$net getNonDefaultRule] eq "NULL"}
}
if {[file exists $out/route_drc_$top.rpt]} {
    set channel [open $out/route_drc_$top.rpt]
    set touches 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set names [lmap source [regexp -all -inline {net:\S+} $sources] { string map {\\ {}} [string range $source 4 end] }]
            set touches [llength [lmap name $names { if {[dict exists $changed $name]} { set name } else continue }]]
            if {!$touches} continue
            foreach name $names {
                if {[freeable $name]} { dict set blocking $name 1 }
            }
        } elseif {$touches && [regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
            lappend spots [lmap value [list [expr {$x0 - 1}] [expr {$y0 - 1}] [expr {$x1 + 1}] [expr {$y1 + 1}]] { expr {round($value * $units)} }]
            set touches 0
        }
    }
    close $channel
}
if {[llength $spots]} {
    dict for {name value} $held_names {
        if {[dict exists $blocking $name] || ![freeable $name]} continue
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                foreach spot $spots {
                    lassign $spot x0 y0 x1 y1
                    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                        dict set blocking $name 1
                        break
                    }
                }
                if {[dict exists $blocking $name]} break
            }
            if {[dict exists $blocking $name]} break
        }
    }
}
set list [open $out/blocking_$top.txt w]
puts $list [join [lsort [dict keys $blocking]] \n]
close $list
set routed_nets [dict merge $patch_nets $rerouted]
set list [open $out/routed_nets_$top.txt w]
puts $list [join [lsort [dict keys $routed_nets]] \n]
close $list
write_def $out/routed_$top.def
set result [open $out/route_$top.rpt w]
puts $result "top_layer $top"
puts $result "unrouted [llength $unrouted] $unrouted"
puts $result "violations $violations"
puts $result "held_markers $held_markers"
close $result
