source $::env(FLOW_DIR)/config.tcl

# LAYOUT
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib*]] end]
read_def $::env(DEF)

# EXTRACTION
# Neither the rules nor the technology LEF give a via resistance, so the kit's values are set
# first, as sign-off does. The Liberty above only sets the units they are given in.
source $kit/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(SPEF)
