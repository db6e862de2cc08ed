source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/open.tcl

# GLOBAL ROUTES FOR ESTIMATES
# The global router skips nets that have wires, so this copy loses them first. Its DEF is the final
# one, with the wires, for the extraction.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -verbose
write_db $out/$::top.odb
