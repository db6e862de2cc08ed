source $::env(FLOW_DIR)/config.tcl
set corners {ss SS}
source $::env(FLOW_DIR)/open.tcl

# SIGN-OFF TIMING
# The final netlist on the views' SPEF, with the constraints read again once the clocks are
# propagated, as the sign-off command times the block.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

source [file dirname [info script]]/view_port_paths.tcl
