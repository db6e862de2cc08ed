set block [ord::get_db_block]

# The driver of a net, as {port NAME} or {pin ITERM}.
proc net_driver {net} {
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
    if {[llength $inputs] == 1} { return [lindex $inputs 0] }
    return {}
}

# The clock port behind a register's clock pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} { return $driver }
        if {$kind ne "pin"} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
        } else {
            set iterm [single_input $inst]
            if {$iterm eq ""} break
        }
    }
    return {}
}

# Whether a register's D comes from a reset port through at most a few buffers and inverters,
# which makes it the first stage of a synchronizer.
proc synchronizer_input {inst} {
    set iterm [$inst findITerm D]
    for {set depth 0} {$depth < 4} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 0 }
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} { return [expr {$driver in $::reset_ports}] }
        if {$kind ne "pin"} { return 0 }
        set iterm [single_input [$driver getInst]]
        if {$iterm eq ""} { return 0 }
    }
    return 0
}

# Removes a net that nothing reads, and its driving cell once none of its outputs is read.
proc sweep_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    if {[llength [$net getBTerms]]} return
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    set inputs {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL"} continue
        if {[$iterm isOutputSignal]} return
        if {[$iterm isInputSignal]} { lappend inputs $other }
    }
    odb::dbInst_destroy $driver
    foreach other $inputs { sweep_net $other }
}

proc drive_port {block name net} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        sweep_net $old
    }
    $bterm connect $net
}

# CHAIN ORDER
# Registers are taken clock by clock, and within a clock along horizontal stripes that alternate in
# direction, so that consecutive registers sit close together. The sequence is cut into chains of
# equal length.
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set stripes [expr {2 * $scan_chains}]
set stripe_height [expr {double([$core dy]) / $stripes}]
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni $clock_ports} { error "[$inst getName] is clocked from '$root', which no chain takes" }
    lassign [$inst getLocation] x y
    set stripe [expr {int(($y - [$core yMin]) / $stripe_height)}]
    set key [expr {$stripe % 2 ? -$x : $x}]
    dict lappend domains $root [list $stripe $key $inst]
}
set sequence {}
foreach clock $clock_ports {
    if {![dict exists $domains $clock]} continue
    foreach item [lsort -integer -index 0 [lsort -real -index 1 [dict get $domains $clock]]] {
        lappend sequence [list [lindex $item 2] $clock]
    }
}

set total [llength $sequence]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
    set members [lrange $sequence $start [expr {$start + $length - 1}]]
    set last [lindex $members end 0]
    if {[synchronizer_input $last]} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
    lappend chains $members
    incr start $length
}

# STITCHING
# QN feeds the next SI, so each chain inverts at every stage. Where a chain changes clock, a latch
# that is open while the launching clock is low holds the data for the half cycle of skew.
set report [open $out/chains.rpt w]
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set feed [port_net $block "scan_in\[$chain\]"]
    set previous {}
    set members [lindex $chains $chain]
    puts $report "chain $chain length [llength $members] scan_in\[$chain\]"
    foreach member $members {
        lassign $member inst clock
        if {$previous ne "" && [lindex $previous 1] ne $clock} {
            set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_latch] "scan_lockup_$chain"]
            lassign [[lindex $previous 0] getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $feed
            [$latch findITerm CLK] connect [[[lindex $previous 0] findITerm CLK] getNet]
            set feed [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $feed
            puts $report "  lockup [$latch getName] [lindex $previous 1] to $clock"
            incr latches
        }
        set si [$inst findITerm SI]
        set old [$si getNet]
        $si disconnect
        $si connect $feed
        set feed [output_net $block $inst QN]
        puts $report "  [$inst getName] $clock"
        set previous $member
    }
    drive_port $block "scan_out\[$chain\]" $feed
    puts $report "  scan_out\[$chain\]"
}
close $report
puts "stitched $total scan flops into $scan_chains chains with $latches lockup latches"
