source $::env(FLOW_DIR)/config.tcl
set levels [expr {[info exists ::env(LEVELS)] ? $::env(LEVELS) : 7}]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef

set failures {}
proc fail {text} { lappend ::failures $text }
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

proc utilization {block} {
    set core [$block getCoreArea]
    set used 0.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set used [expr {$used + double([$box getDX]) * [$box getDY]}]
    }
    expr {$used / (double([$core dx]) * [$core dy])}
}

read_def $::env(DEF)
set block [ord::get_db_block]

# STARTING UTILIZATION
# The floorplan's database is judged for utilization alone, the placed one for the rest.
if {$::env(STAGE) eq "floorplan"} {
    set start [utilization $block]
    if {abs($start - $utilization) > 0.015} {
        puts [format "FAIL starting utilization %.1f%% is not the %.0f%% target" [expr {100 * $start}] [expr {100 * $utilization}]]
        exit 1
    }
    puts [format "starting utilization %.2f%%" [expr {100 * $start}]]
    exit 0
}

set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
if {abs([um [$die dx]] - $die_width) > 0.001 || abs([um [$die dy]] - $die_height) > 0.001} {
    fail [format "die is %.3f x %.3f um, not the %.3f x %.3f um fixed at RTL freeze" \
        [um [$die dx]] [um [$die dy]] $die_width $die_height]
}
if {abs([um [$core dx]] - $core_width) > 0.001 || abs([um [$core dy]] - $core_height) > 0.001} {
    fail [format "core is %.3f x %.3f um, not the %.3f x %.3f um fixed at RTL freeze" \
        [um [$core dx]] [um [$core dy]] $core_width $core_height]
}
set ratio [expr {double([$die dy]) / [$die dx]}]
if {abs($ratio - $aspect_ratio) > 0.1} {
    fail [format "outline height to width is %.2f, not about %.2f with the long side west" $ratio $aspect_ratio]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} { lappend macros $inst }
}
if {[llength $macros] != 2 * $levels - 1} {
    fail "[llength $macros] macros, not [expr {2 * $levels - 1}] for $levels levels"
}
foreach macro $macros {
    if {[$macro getOrient] ni {R0 MX}} {
        fail "[$macro getName] is placed [$macro getOrient], so its pins do not face west"
    }
}

# KEEP-OUTS
# No cell may lie in a macro's halo, nor in a gap between macros that is too narrow for tapped rows.
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set open [expr {round($open_gap * [$block getDbUnitsPerMicron])}]
set zones {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend zones [list "halo of [$macro getName]" [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
        [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
    foreach other $macros {
        set next [$other getBBox]
        if {$other eq $macro || [$next xMin] != [$box xMin] || [$next yMin] <= [$box yMax]} continue
        if {[$next yMin] - [$box yMax] < $open} {
            lappend zones [list "gap above [$macro getName]" [$box xMin] [$box yMax] [$box xMax] [$next yMin]]
        }
    }
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach zone $zones {
        lassign $zone label x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            dict lappend intruders $label [$inst getName]
        }
    }
}
dict for {label names} $intruders {
    fail "[llength $names] cells in the $label, such as [lindex $names 0]"
}

# PINS
set buses {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        dict lappend buses $base [list $bit $bterm]
    } else {
        dict lappend buses $name [list 0 $bterm]
    }
}
set north [expr {[$die yMax] + 1}]
foreach base $pin_order {
    if {![dict exists $buses $base]} { fail "port $base is missing"; continue }
    foreach bit [lsort -integer -index 0 [dict get $buses $base]] {
        set bterm [lindex $bit 1]
        set pins [$bterm getBPins]
        if {![llength $pins]} { fail "port [$bterm getName] has no pin"; continue }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] != [$die xMin]} {
            fail "port [$bterm getName] is not on the west edge"
        } elseif {[$box yMin] >= $north} {
            fail "port [$bterm getName] breaks the pin order"
        }
        if {$layer ni $pin_layers} { fail "port [$bterm getName] is on $layer, not on $pin_layers" }
        set north [$box yMin]
    }
    dict unset buses $base
}
if {[dict size $buses]} { fail "ports outside the pin order: [dict keys $buses]" }

# SUPPLY LAYERS
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $supply_pin_layers} { fail "supply pin of [$net getName] on $layer" }
            }
        }
    }
}
if {[lindex [split $signal_layers -] 1] ne "M7" || $supply_pin_layers ne {M8 M9}} {
    fail "the flow routes signals on $signal_layers and puts supply pins on $supply_pin_layers"
}

# SCAN CHAINS
proc driver {net} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] } }
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [list pin $iterm] } }
    return {}
}
proc single_input {inst} {
    set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
}
proc clock_of {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        lassign [driver $net] kind found
        if {$kind eq "port"} { return $found }
        if {$kind ne "pin"} break
        set cell [$found getInst]
        set iterm [expr {[string match ICG* [[$cell getMaster] getName]] ? [$cell findITerm CLK] : [single_input $cell]}]
        if {$iterm eq ""} break
    }
    return ""
}
proc first_stage {inst} {
    set iterm [$inst findITerm D]
    for {set depth 0} {$depth < 4} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 0 }
        lassign [driver $net] kind found
        if {$kind eq "port"} { return [expr {$found in $::reset_ports}] }
        if {$kind ne "pin"} { return 0 }
        set iterm [single_input [$found getInst]]
        if {$iterm eq ""} { return 0 }
    }
    return 0
}

# The next scan inputs and ports on a net, through the buffers and inverters that repair adds.
proc chain_loads {net} {
    set loads {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            set cell [$iterm getInst]
            set master [[$cell getMaster] getName]
            if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
                lappend loads $cell
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal]} { lappend nets [$output getNet] }
                }
            }
        }
    }
    list $loads $ports
}

set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} { dict set scan_flops [$inst getName] 0 }
    if {[string match DFF* $master]} { fail "[$inst getName] is not a scan flop ($master)" }
}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "scan_in\[$chain\] drives nothing"; continue }
    set net [$bterm getNet]
    set length 0
    set clock ""
    set latched 0
    set last ""
    while {1} {
        lassign [chain_loads $net] next ends
        if {[llength $next] != 1} break
        set cell [lindex $next 0]
        if {[string match DLL* [[$cell getMaster] getName]]} {
            set latched 1
            set net [[$cell findITerm Q] getNet]
            continue
        }
        set name [$cell getName]
        if {![dict exists $scan_flops $name]} { fail "chain $chain passes $name, which is no scan flop"; break }
        if {[dict get $scan_flops $name]} { fail "chain $chain meets $name a second time"; break }
        dict set scan_flops $name 1
        set domain [clock_of $cell]
        if {$domain eq ""} {
            fail "$name on chain $chain is clocked from no clock port"
        } elseif {$clock ne "" && $domain ne $clock && !$latched} {
            fail "chain $chain changes from $clock to $domain at $name without a lockup latch"
        }
        set clock $domain
        set latched 0
        set last $cell
        incr length
        set net [[$cell findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    if {"scan_out\[$chain\]" ni $ends} { fail "chain $chain does not reach scan_out\[$chain\]" }
    if {$last ne "" && [first_stage $last]} { fail "chain $chain ends on the synchronizer stage [$last getName]" }
    lappend lengths $length
}
set missing [lmap {name seen} $scan_flops { if {!$seen} { set name } else continue }]
set spare_missing [lsearch -all -inline $missing spare_*]
set missing [lsearch -all -inline -not $missing spare_*]
if {[llength $missing]} { fail "[llength $missing] scan flops are on no chain, such as [lindex $missing 0]" }
if {[llength $spare_missing]} {
    fail "[llength $spare_missing] spare flops are on no chain, such as [lindex $spare_missing 0]"
}
if {[llength $lengths] && [tcl::mathfunc::min {*}$lengths] < 0.9 * [tcl::mathfunc::max {*}$lengths]} {
    fail "chain lengths $lengths differ by more than 10%"
}

# SPARE CELLS
# Spares are named spare_*, and their flops are held to the chain checks above. An unused spare
# must have its logic inputs on a tie cell, and a used one must have them driven. A flop counts as
# used once its output reaches more than scan inputs and ports.
proc tied {net} {
    lassign [driver $net] kind found
    expr {$kind eq "pin" && [string match TIE* [[[$found getInst] getMaster] getName]]}
}
set spares {gates 0 ties 0 flops 0}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} { dict incr spares ties; continue }
    set flop [string match SDFH* $master]
    dict incr spares [expr {$flop ? "flops" : "gates"}]
    set used 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm && !($flop && [[$load getMTerm] getName] eq "SI")} { set used 1 }
        }
        if {!$flop && [llength [[$iterm getNet] getBTerms]]} { set used 1 }
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$flop && $pin ne "D"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![llength [driver $net]]} {
            fail "spare cell $name has input $pin floating"
        } elseif {!$used && ![tied $net]} {
            fail "spare cell $name is unused but input $pin is not tied"
        }
    }
}

# SLVT SHARE
# The specification caps SLVT at 28% of the cells. Fill, taps and macros are not counted.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] eq "CORE_WELLTAP" || [string match FILLER* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
if {$cells && $slvt > 0.28 * $cells} {
    fail [format "SLVT is %.1f%% of %d cells, above 28%%" [expr {100.0 * $slvt / $cells}] $cells]
}
puts [format "SLVT share %.2f%% of %d cells" [expr {$cells ? 100.0 * $slvt / $cells : 0}] $cells]

# VERDICT
puts [format "placed utilization %.2f%%, outline %.1f x %.1f um, chains %s" \
    [expr {100 * [utilization $block]}] [um [$die dx]] [um [$die dy]] $lengths]
if {[dict get $spares gates] + [dict get $spares flops]} {
    puts "spare cells: [dict get $spares gates] gates, [dict get $spares ties] ties, [dict get $spares flops] scan flops"
}
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "[llength $failures] floorplan checks failed"
    exit 1
}
puts "floorplan checks passed"
