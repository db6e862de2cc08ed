source $::env(FLOW_DIR)/config.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(SPLICED_DEF)

set block [ord::get_db_block]
set list [open $::env(DONT_TOUCH)]
foreach name [split [string trim [read $list]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no cell $name to hold with dont_touch" }
    $inst setDoNotTouch 1
}
close $list
write_db $::env(STAGE_DIR)/spliced.odb
