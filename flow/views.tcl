source $::env(FLOW_DIR)/config.tcl

# One corner a session. With several loaded, a timing model takes the slow corner's
# clock-to-output at every corner, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set corners [list $corner [string toupper $corner]]
source $::env(FLOW_DIR)/open.tcl

# SIGN-OFF TIMING
# The tool layer gives the timer settings under which the router's timer reads gates as the sign-off
# timer does, so that the port arcs are those that sign-off times.
eval $::env(TIMER_SETTINGS)

# EXTRACTED PARASITICS
# The constraints are read again after the SPEF, so that the port budgets count from the mean
# clock arrival of the routed tree.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set view $::env(VIEW_FILE)
switch $::env(VIEW) {
    lef {
        write_abstract_lef -bloat_occupied_layers $view
    }
    netlist {
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} { lappend physical [$master getName] }
            }
        }
        write_verilog -remove_cells $physical $view
    }
    sdc {
        write_sdc -digits 4 $view
    }
    liberty {
        write_timing_model -corner $corner -library_name [file rootname [file tail $view]] $view
    }
    default {
        error "unknown view $::env(VIEW)"
    }
}
