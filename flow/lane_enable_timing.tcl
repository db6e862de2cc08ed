set ::clock_tree_built 1
source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/clocks.tcl
eval $::env(TIMER_SETTINGS)

set_wire_rc -clock -layer $clock_wire_layer
extract_parasitics -ext_model_file $kit/rcx_patterns.rules -for_timing

# LANE ENABLES
# Setup at SS into each lane's SRAM gate enable, address-stage gate enable and valid_read, and hold
# at FF into each macro's inputs.
proc path_figures {pins delay corner} {
    set paths [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} { error "no timed path into [get_full_name [lindex $pins 0]]" }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    list [get_property $path arrival] [get_property $path required] \
        [get_property $path slack] $start
}

set table [open $out/lane_enables.rpt w]
puts $table [format "%-4s %-26s %9s %9s %8s  %s" lane endpoint arrival required slack startpoint]
for {set lane 0} {$lane < 13} {incr lane} {
    set prefix "u_lane_gen\\\[$lane\\\].u_lane"
    set ends [list \
        sram_gate_ena [get_pins $prefix.u_sram.u_gate.u_cell/ENA] \
        address_gate_ena [get_pins $prefix.u_gate_address.u_cell/ENA] \
        valid_read_d [get_pins $prefix.valid_read\$_DFF_P_/D]]
    foreach {name pins} $ends {
        if {[llength $pins] != 1} { error "lane $lane has [llength $pins] pins for $name" }
        lassign [path_figures $pins max ss] arrival required slack start
        puts $table [format "%-4d %-26s %9.1f %9.1f %8.1f  %s" $lane "$name (setup ss)" $arrival $required $slack $start]
    }
    set macro_inputs [get_pins -filter "direction == input" $prefix.u_sram.u_macro/*]
    set macro_inputs [lsearch -all -inline -not -regexp [lmap pin $macro_inputs { get_full_name $pin }] {/clk$}]
    lassign [path_figures [get_pins $macro_inputs] min ff] arrival required slack start
    puts $table [format "%-4d %-26s %9.1f %9.1f %8.1f  %s" $lane "macro_inputs (hold ff)" $arrival $required $slack $start]
}
close $table
