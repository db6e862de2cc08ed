lassign $argv netlist report out
if {$out eq ""} {
    puts stderr "usage: tclsh scan_shift.tcl NETLIST CHAIN_REPORT OUT_DIR"
    exit 2
}
set errors {}

# CHAIN REPORT
# Member names are written with escaped brackets, which the netlist does not use.
set chains {}
set channel [open $report]
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) length (\d+) scan_in\[(\d+)\]$} $line -> chain length input]} {
        if {$input != $chain} { lappend errors "chain $chain starts at scan_in\[$input\]" }
        dict set chains $chain length $length
        dict set chains $chain members {}
        dict set chains $chain lockups {}
    } elseif {[regexp {^  lockup (\S+) } $line -> latch]} {
        dict update chains $chain entry { dict lappend entry lockups [string map {\\ {}} $latch] }
    } elseif {[regexp {^  scan_out\[(\d+)\]$} $line -> output]} {
        if {$output != $chain} { lappend errors "chain $chain ends at scan_out\[$output\]" }
    } elseif {[regexp {^  (\S+) \S+$} $line -> member]} {
        dict update chains $chain entry { dict lappend entry members [string map {\\ {}} $member] }
    }
}
close $channel
if {[dict size $chains] == 0} {
    puts stderr "no chains in $report"
    exit 1
}

# SIMULATION NETLIST
# Cells without connections (fill) are left out. The kit models its RVT cells only, and the LVT
# and SLVT cells of the same name have the same function, so they take the RVT models.
set scan_flops {}
set latches {}
set spares {}
set scan_width 0
set copy [file join $out [file tail $netlist]]
if {[file normalize $copy] eq [file normalize $netlist]} {
    puts stderr "the simulation netlist would overwrite $netlist"
    exit 2
}
set input [open $netlist]
set output [open $copy w]
while {[gets $input line] >= 0} {
    if {[regexp {^\s*\S+\s+\S+\s*\(\);\s*$} $line]} continue
    if {[regexp {^\s*(\w+)_ASAP7_75t_(?:L|SL|R)\s+(\S+)} $line -> cell name]} {
        set name [string trimleft $name \\]
        if {[string match SDFH* $cell]} { dict set scan_flops $name 1 }
        if {[string match DLL* $cell]} { dict set latches $name 1 }
        if {[string match spare_* $name]} {
            dict incr spares [expr {[string match SDFH* $cell] ? "flops" : [string match TIE* $cell] ? "ties" : "gates"}]
        }
        regsub {_ASAP7_75t_(L|SL)(\s)} $line {_ASAP7_75t_R\2} line
    }
    if {[regexp {^\s*output\s+\[(\d+):0\]\s+scan_out;} $line -> msb]} { set scan_width [expr {$msb + 1}] }
    puts $output $line
}
close $input
close $output

# REPORT AGAINST NETLIST
# Every scan flop of the netlist must sit in exactly one chain, in the chain the report gives.
if {$scan_width != [dict size $chains]} {
    lappend errors "the netlist has $scan_width scan outputs and the report [dict size $chains] chains"
}
set placed {}
dict for {chain entry} $chains {
    set members [dict get $entry members]
    if {[llength $members] != [dict get $entry length]} {
        lappend errors "chain $chain lists [llength $members] flops and gives length [dict get $entry length]"
    }
    foreach member $members {
        if {![dict exists $scan_flops $member]} { lappend errors "chain $chain member $member is no scan flop of the netlist" }
        if {[dict exists $placed $member]} { lappend errors "$member is in chains [dict get $placed $member] and $chain" }
        dict set placed $member $chain
    }
    foreach latch [dict get $entry lockups] {
        if {![dict exists $latches $latch]} { lappend errors "lockup latch $latch of chain $chain is not in the netlist" }
    }
}
if {[dict size $scan_flops] != [dict size $placed]} {
    set missing [lmap name [dict keys $scan_flops] { if {[dict exists $placed $name]} continue; set name }]
    lappend errors "the netlist has [dict size $scan_flops] scan flops and the chains [dict size $placed],\
        [llength $missing] on no chain such as [lindex $missing 0]"
}

# EXPECTED CHAINS
# Each flop passes QN to the next, so a chain inverts once a flop, and the lockup latch keeps the
# polarity and adds no cycle, since both clocks rise together in shift mode.
set arguments [open [file join $out chains.f] w]
dict for {chain entry} $chains {
    set length [dict get $entry length]
    set spare_flops [llength [lsearch -all [dict get $entry members] spare_*]]
    puts $arguments "+length$chain=$length +invert$chain=[expr {$length % 2}] +spares$chain=$spare_flops"
    set lockups [dict get $entry lockups]
    puts "chain $chain: $length flops[expr {$spare_flops ? " ($spare_flops spare)" : ""}][expr {[llength $lockups] ? ", lockup [join $lockups]" : ""}]"
}
close $arguments

# SPARE CELLS
if {[dict size $spares]} {
    foreach kind {gates ties flops} { if {![dict exists $spares $kind]} { dict set spares $kind 0 } }
    puts "spare cells: [dict get $spares gates] gates, [dict get $spares ties] ties, [dict get $spares flops] scan flops"
}

if {[llength $errors]} {
    foreach error [lrange $errors 0 19] { puts stderr "SCAN FAIL $error" }
    if {[llength $errors] > 20} { puts stderr "SCAN FAIL [llength $errors] faults in all" }
    exit 1
}
