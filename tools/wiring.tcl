read_db $::env(STAGE_INPUT)
set faults [check_wiring -verbose]
set report [open $::env(STAGE_DIR)/wiring.rpt w]
puts $report "wiring_faults $faults"
close $report
if {$faults} { error "$faults wiring faults in $::env(STAGE_INPUT)" }
