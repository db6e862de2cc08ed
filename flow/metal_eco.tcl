set ::clock_tree_built 1
source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/eco_cells.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set stage_start [clock milliseconds]
source $out/metal_patch.tcl

# FREE SPARES
# A spare gate is free while its output drives nothing and every input sits on its cluster's tie
# net.
proc tie_net {net} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

proc free_spare {inst} {
    if {![string match spare_* [$inst getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
        if {[$iterm isInputSignal] && ![tie_net [$iterm getNet]]} { return 0 }
    }
    return 1
}

set free {}
foreach inst [$block getInsts] {
    if {[free_spare $inst]} { dict set free [$inst getName] [[$inst getMaster] getName] }
}
puts "free spare gates: [dict size $free]"

# TARGETS
# Each gate is wanted at the centroid of the pins that it will join: the drivers of the nets that
# it reads and the endpoint that it feeds.
proc net_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend points [eco_cells::center [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { lappend points [list $x $y] }
    }
    return $points
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "the database has no net $name" }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "the database has no cell $name" }
    return $inst
}

set feeds {}
foreach endpoint $metal_endpoints {
    lassign $endpoint cell pin gate
    dict lappend feeds $gate [eco_cells::center [find_inst $cell]]
}
set targets {}
set linked {}
foreach gate $metal_gates {
    lassign $gate name choices
    set points [expr {[dict exists $feeds $name] ? [dict get $feeds $name] : {}}]
    foreach connection [lindex $choices 0 1] {
        lassign [lindex $connection 1] kind signal
        if {$kind eq "net"} { lappend points {*}[net_points [find_net $signal]] }
        if {$kind eq "gate"} {
            dict lappend linked $name $signal
            dict lappend linked $signal $name
        }
    }
    if {[llength $points]} { dict set targets $name [centroid $points] }
}

# A gate that only joins other patch gates, such as an inverter between two of them, is wanted at
# the centroid of those gates' targets.
foreach gate $metal_gates {
    set name [lindex $gate 0]
    if {[dict exists $targets $name]} continue
    set points {}
    foreach other [expr {[dict exists $linked $name] ? [dict get $linked $name] : {}}] {
        if {[dict exists $targets $other]} { lappend points [dict get $targets $other] }
    }
    if {![llength $points]} { error "gate $name joins no net and no placed gate" }
    dict set targets $name [centroid $points]
}

# SPARE CHOICE
# The nearest pairs of gate and free spare go first, over every spare cell that can make the gate.
set pairs {}
foreach gate $metal_gates {
    lassign $gate name choices
    foreach choice $choices {
        set master [lindex $choice 0]
        dict for {spare spare_master} $free {
            if {$spare_master ne $master} continue
            set gap [eco_cells::distance [dict get $targets $name] [eco_cells::center [find_inst $spare]]]
            lappend pairs [list $gap $name $spare $choice]
        }
    }
}
set chosen {}
set taken {}
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair gap name spare choice
    if {[dict exists $chosen $name] || [dict exists $taken $spare]} continue
    dict set chosen $name [list $spare $choice $gap]
    dict set taken $spare 1
}
foreach gate $metal_gates {
    if {![dict exists $chosen [lindex $gate 0]]} { error "no free spare can make gate [lindex $gate 0]" }
}

# REWIRING
# The used spares lose dont_touch, which would stop every disconnect, and their inputs leave the
# tie net. Unused inputs stay tied low.
set changed {}
set start_pins {}
proc changed_net {net} {
    global changed start_pins
    set name [$net getName]
    if {![dict exists $changed $name]} {
        dict set start_pins $name [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    }
    dict set changed $name 1
}

set outputs {}
foreach gate $metal_gates {
    set name [lindex $gate 0]
    lassign [dict get $chosen $name] spare choice
    set inst [find_inst $spare]
    $inst setDoNotTouch 0
    set net [odb::dbNet_create $block metal_${spare}_y]
    [$inst findITerm Y] connect $net
    dict set outputs $name $net
    changed_net $net
}
foreach gate $metal_gates {
    set name [lindex $gate 0]
    lassign [dict get $chosen $name] spare choice
    set inst [find_inst $spare]
    foreach connection [lindex $choice 1] {
        lassign $connection pin signal
        lassign $signal kind value
        set net [expr {$kind eq "net" ? [find_net $value] : [dict get $outputs $value]}]
        set iterm [$inst findITerm $pin]
        changed_net [$iterm getNet]
        changed_net $net
        $iterm disconnect
        $iterm connect $net
    }
}

# ENDPOINTS
foreach endpoint $metal_endpoints {
    lassign $endpoint cell pin gate
    set iterm [[find_inst $cell] findITerm $pin]
    changed_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $outputs $gate]
}

# A changed net that kept every pin it had only gains branches, so it keeps its wires. The others
# lose theirs, which the routing step lays anew. BRANCH_LIMIT, where set, bounds the cells that a
# kept net may gain, since each branch needs a held wire of its own near the cell.
set branch_limit [expr {[info exists ::env(BRANCH_LIMIT)] ? $::env(BRANCH_LIMIT) : 1000000}]
set extended {}
dict for {name value} $changed {
    set net [find_net $name]
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    set kept [expr {[llength [dict get $start_pins $name]] > 0}]
    foreach pin [dict get $start_pins $name] {
        if {[lsearch -exact $pins $pin] < 0} { set kept 0 }
    }
    set groups {}
    foreach pin $pins {
        if {[lsearch -exact [dict get $start_pins $name] $pin] < 0} { dict lappend groups [lindex $pin 0] [lindex $pin 1] }
    }
    if {$kept && [$net getWire] ne "NULL" && [dict size $groups] <= $branch_limit} {
        dict for {cell cell_pins} $groups { lappend extended [list $name $cell {*}$cell_pins] }
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set list [open $out/extended_nets.txt w]
puts $list [join $extended \n]
close $list
write_def $out/patched.def

# DEF carries no dont_touch, so the cells that keep it are listed for the final database.
set list [open $out/dont_touch.txt w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { puts $list [$inst getName] }
}
close $list
set list [open $out/changed_nets.txt w]
puts $list [join [lsort [dict keys $changed]] \n]
close $list

# PATCH REPORT
proc um {value} { format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

set report [open $out/patch.rpt w]
puts $report [format "%-6s %-18s %-22s %10s  %s" gate spare master target_um "joins (distance from the spare, um)"]
set by_master {}
foreach gate $metal_gates {
    set name [lindex $gate 0]
    lassign [dict get $chosen $name] spare choice gap
    set inst [find_inst $spare]
    set here [eco_cells::center $inst]
    set joins {}
    foreach connection [lindex $choice 1] {
        lassign [lindex $connection 1] kind value
        if {$kind ne "net"} {
            lappend joins "[lindex $connection 0]:$value"
            continue
        }
        set gaps [lmap point [net_points [find_net $value]] { um [eco_cells::distance $here $point] }]
        lappend joins "[lindex $connection 0]:$value ([join $gaps /])"
    }
    foreach endpoint $metal_endpoints {
        lassign $endpoint cell pin target
        if {$target ne $name} continue
        lappend joins "Y:$cell/$pin ([um [eco_cells::distance $here [eco_cells::center [find_inst $cell]]]])"
    }
    set master [[$inst getMaster] getName]
    dict incr by_master $master
    puts $report [format "%-6s %-18s %-22s %10s  %s" $name $spare $master [um $gap] [join $joins "  "]]
}
puts $report ""
dict for {master count} $by_master { puts $report "spares_used $master $count" }
puts $report "spares_free_before [dict size $free]"
puts $report "nets_changed [dict size $changed]"
foreach name [lsort [dict keys $changed]] { puts $report "  $name" }
puts $report [format "patch_seconds %.1f" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
close $report
