# TOP LEVEL
# One instance of the view with every port wired to a top port of the same name.
set ports {}
set declarations {}
set netlist [open $::env(VIEW_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $line -> direction range name]} {
        lappend ports $name
        lappend declarations "  $direction $range$name;"
    }
}
close $netlist
if {![llength $ports]} { error "no port declarations in $::env(VIEW_NETLIST)" }

set cell $::env(VIEW_CELL)
set top [file join $::env(OUT_DIR) chip.v]
set stream [open $top w]
puts $stream "module chip([join $ports {, }]);"
puts $stream [join $declarations "\n"]
puts $stream "  $cell u_${cell}([join [lmap port $ports { string cat .$port ( $port ) }] {, }]);"
puts $stream "endmodule"
close $stream

# LIBRARIES AND DESIGN
# The constraints derate the macro's library cell, so the macro's Liberty is read as well. It has no
# instance here.
read_liberty $::env(VIEW_LIB)
read_liberty $::env(MACRO_LIB)
read_verilog $top
link_design chip

# CONSTRAINTS
# The block's own constraints with their port budgets at 0, on propagated clocks. Their net derate
# has no wire to act on here, so the view's arcs see the cell derate alone.
set ::clock_tree_built 1
read_sdc $::env(SDC)

source [file dirname [info script]]/view_port_paths.tcl
