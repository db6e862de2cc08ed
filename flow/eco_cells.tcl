namespace eval eco_cells {
    variable changed_nets {}

    proc touch {net} {
        variable changed_nets
        if {$net ne "" && $net ne "NULL"} { dict set changed_nets [$net getName] 1 }
    }

    # The driver of a net, as {port NAME}, {pin ITERM} or nothing.
    proc driver {net} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { return [list pin $iterm] }
        }
        return {}
    }

    proc single_input {inst} {
        set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
    }

    proc is_clock_gate {inst} { string match ICG* [[$inst getMaster] getName] }
    proc is_inverter {inst} { string match INV* [[$inst getMaster] getName] }
    proc is_scan_flop {inst} { string match SDFH* [[$inst getMaster] getName] }
    proc is_lockup {inst} { string match DLL* [[$inst getMaster] getName] }

    # The clock port behind a clock pin, through buffers, inverters and clock gates.
    proc clock_port {iterm} {
        for {set depth 0} {$depth < 64} {incr depth} {
            set net [$iterm getNet]
            if {$net eq "NULL"} break
            lassign [driver $net] kind found
            if {$kind eq "port"} { return $found }
            if {$kind ne "pin"} break
            set inst [$found getInst]
            set iterm [expr {[is_clock_gate $inst] ? [$inst findITerm CLK] : [single_input $inst]}]
            if {$iterm eq ""} break
        }
        return ""
    }

    proc center {inst} {
        set box [$inst getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }

    # Where a net is driven from: the driving cell, or the pin shape of an input port.
    proc source_point {net} {
        lassign [driver $net] kind found
        if {$kind eq "pin"} { return [center [$found getInst]] }
        if {$kind eq "port"} {
            set bterm [[$net getBlock] findBTerm $found]
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        return {}
    }

    proc distance {a b} {
        expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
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

    # Scan inputs and lockup latch inputs on a net, through the buffers and inverters that repair
    # adds, as {load_iterm inverted} pairs, and the ports reached.
    proc scan_loads {net} {
        set loads {}
        set ports {}
        set queue [list $net 0]
        while {[llength $queue]} {
            set queue [lassign $queue net inverted]
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                set cell [$iterm getInst]
                set master [[$cell getMaster] getName]
                if {($pin eq "SI" && [is_scan_flop $cell]) || ($pin eq "D" && [is_lockup $cell])} {
                    lappend loads [list $iterm $inverted]
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach output [$cell getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend queue [$output getNet] [expr {$inverted ^ [is_inverter $cell]}]
                        }
                    }
                }
            }
        }
        list $loads $ports
    }

    # Every chain from scan_in[i] to scan_out[i], as read from the connections. Each chain is a list
    # of stages {flop INST CLOCK SI_ITERM} and {lockup INST}. Returns {chains faults missing}, with
    # the names of the scan flops that no chain reaches.
    proc trace_chains {block} {
        set faults {}
        set seen {}
        set chains {}
        for {set chain 0} {1} {incr chain} {
            set bterm [$block findBTerm "scan_in\[$chain\]"]
            if {$bterm eq "NULL"} break
            set net [$bterm getNet]
            set stages {}
            set clock ""
            set latched 0
            while {1} {
                if {$net eq "NULL"} { lappend faults "chain $chain stops at an unconnected pin"; break }
                lassign [scan_loads $net] loads ports
                if {[llength $loads] == 0} {
                    if {"scan_out\[$chain\]" ni $ports} {
                        lappend faults "chain $chain ends on net [$net getName], not on scan_out\[$chain\]"
                    }
                    break
                }
                if {[llength $loads] > 1} {
                    lappend faults "chain $chain forks on net [$net getName] into [llength $loads] scan inputs"
                    break
                }
                lassign [lindex $loads 0] load inverted
                set cell [$load getInst]
                set name [$cell getName]
                if {$inverted} { lappend faults "chain $chain inverts on the way to $name"; break }
                if {[dict exists $seen $name]} { lappend faults "chain $chain meets $name a second time"; break }
                dict set seen $name $chain
                if {[is_lockup $cell]} {
                    lappend stages [list lockup $cell]
                    set latched 1
                    set net [[$cell findITerm Q] getNet]
                    continue
                }
                set domain [clock_port [$cell findITerm CLK]]
                if {$domain eq ""} { lappend faults "$name on chain $chain is clocked from no clock port" }
                if {$clock ne "" && $domain ne $clock && !$latched} {
                    lappend faults "chain $chain changes from $clock to $domain at $name without a lockup latch"
                }
                lappend stages [list flop $cell $domain $load]
                set clock $domain
                set latched 0
                set net [[$cell findITerm QN] getNet]
            }
            lappend chains $stages
        }
        if {![llength $chains]} { lappend faults "the block has no scan_in ports" }
        set missing {}
        foreach inst [$block getInsts] {
            if {[is_scan_flop $inst] && ![dict exists $seen [$inst getName]]} { lappend missing [$inst getName] }
        }
        list $chains $faults $missing
    }

    proc chain_length {stages} {
        llength [lsearch -all -index 0 $stages flop]
    }

    # The clock port of a leaf net, or nothing when the net is no leaf of a tree.
    proc leaf_domain {net} {
        lassign [driver $net] kind found
        if {$kind ne "pin"} { return "" }
        set inverted 0
        for {set depth 0} {$depth < 64} {incr depth} {
            set inst [$found getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV)} $master]} { return "" }
            set inverted [expr {$inverted ^ [is_inverter $inst]}]
            set input [single_input $inst]
            if {$input eq "" || [$input getNet] eq "NULL"} { return "" }
            lassign [driver [$input getNet]] kind found
            if {$kind eq "port"} { return [expr {$inverted ? "" : $found}] }
            if {$kind ne "pin"} { return "" }
        }
        return ""
    }
}

# The names of the nets whose connections stitch_flop and add_spares changed, for rerouting.
proc changed_scan_nets {} {
    dict keys $::eco_cells::changed_nets
}

# CLOCK LEAVES
# A leaf is a net that drives register clock pins from a tree buffer, with only buffers and an
# even number of inverters between it and the clock port. Nets after a clock gate and the SRAM
# branch are left out. Coordinates are in database units.
proc nearest_clock_leaf {block domain x y} {
    set best ""
    set best_distance {}
    set judged {}
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        set name [$net getName]
        if {![dict exists $judged $name]} {
            dict set judged $name [eco_cells::leaf_domain $net]
        }
        if {[dict get $judged $name] ne $domain} continue
        set gap [eco_cells::distance [list $x $y] [eco_cells::center $inst]]
        if {$best_distance eq "" || $gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq ""} { error "no leaf of the $domain tree drives a register clock pin" }
    return $best
}

# SCAN STITCHING
# A scan flop goes between two neighbouring flops of its own clock domain, where the detour from
# the scan net's driver to the next flop adds the least wire. Only chains that stay within 10% of
# the others once lengthened are taken. Returns the chain index.
proc stitch_flop {block inst} {
    set name [$inst getName]
    if {![eco_cells::is_scan_flop $inst]} { error "$name is no scan flop" }
    set domain [eco_cells::clock_port [$inst findITerm CLK]]
    if {$domain eq ""} { error "$name is clocked from no clock port, so it has no chain" }

    lassign [eco_cells::trace_chains $block] chains faults missing
    if {[llength $faults]} { error "the chains are broken before $name is stitched:\n[join $faults \n]" }
    if {$name ni $missing} { error "$name is on a chain already" }
    set lengths [lmap stages $chains { eco_cells::chain_length $stages }]

    # PLACE OF LEAST WIRE
    set point [eco_cells::center $inst]
    set best {}
    set chain 0
    foreach stages $chains {
        set longer [lreplace $lengths $chain $chain [expr {[lindex $lengths $chain] + 1}]]
        if {[tcl::mathfunc::min {*}$longer] < 0.9 * [tcl::mathfunc::max {*}$longer]} { incr chain; continue }
        set previous {}
        foreach stage $stages {
            lassign $stage kind cell clock si
            if {$kind eq "flop" && [lindex $previous 0] eq "flop" && $clock eq $domain && [lindex $previous 2] eq $domain} {
                set feed [eco_cells::source_point [$si getNet]]
                set next [eco_cells::center $cell]
                set added [expr {[eco_cells::distance $feed $point] + [eco_cells::distance $point $next] \
                    - [eco_cells::distance $feed $next]}]
                if {![llength $best] || $added < [lindex $best 0]} {
                    set best [list $added $chain [lindex $previous 1] $cell $si]
                }
            }
            set previous $stage
        }
        incr chain
    }
    if {![llength $best]} { error "no chain of $domain can take $name within the 10% length balance" }
    lassign $best added chain before after si

    # STITCH
    # The flop takes the next flop's scan net and feeds that flop from its own QN. Scan enable comes
    # from the nearer neighbour's leaf of the scan enable tree.
    set feed [$si getNet]
    set own_si [$inst findITerm SI]
    eco_cells::touch [$own_si getNet]
    $own_si disconnect
    $si disconnect
    $own_si connect $feed
    set output [eco_cells::output_net $block $inst QN]
    $si connect $output
    set neighbour [expr {[eco_cells::distance $point [eco_cells::center $before]] <= \
        [eco_cells::distance $point [eco_cells::center $after]] ? $before : $after}]
    set enable [[$neighbour findITerm SE] getNet]
    set own_se [$inst findITerm SE]
    eco_cells::touch [$own_se getNet]
    $own_se disconnect
    $own_se connect $enable
    foreach net [list $feed $output $enable] { eco_cells::touch $net }
    return $chain
}

# CHAIN REPORT
# The chains as the database connects them, in the format of the placement stage's report. The
# report is not written when a chain is broken or a scan flop is on no chain.
proc write_chain_report {block file} {
    file delete $file
    lassign [eco_cells::trace_chains $block] chains faults missing
    if {[llength $missing]} {
        lappend faults "[llength $missing] scan flops are on no chain, such as [lindex $missing 0]"
    }
    if {[llength $faults]} { error "scan chains are broken:\n[join $faults \n]" }
    set report [open $file.new w]
    set chain 0
    foreach stages $chains {
        puts $report "chain $chain length [eco_cells::chain_length $stages] scan_in\[$chain\]"
        set lockup ""
        set clock ""
        foreach stage $stages {
            lassign $stage kind cell domain
            if {$kind eq "lockup"} {
                set lockup [$cell getName]
                continue
            }
            if {$lockup ne ""} {
                puts $report "  lockup $lockup $clock to $domain"
                set lockup ""
            }
            puts $report "  [$cell getName] $domain"
            set clock $domain
        }
        puts $report "  scan_out\[$chain\]"
        incr chain
    }
    close $report
    file rename -force $file.new $file
    return $chain
}
