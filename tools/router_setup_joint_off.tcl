# Make exports ROUTER_SETUP from its command line to every recipe, also to the OpenROAD session that
# times sign-off's slacks for the margins. That session must keep the open timer's own settings.
if {![llength [info commands set_joint_inputs]]} return

source [file join [file dirname [file normalize [info script]]] router_setup.tcl]

# The router times the inputs of a gate that carry one net as switching together, where sign-off
# times each input alone. Off here, every stage times and repairs as sign-off reads.
set_joint_inputs 0
