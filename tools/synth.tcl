# SETTINGS
set top $::env(TOP)
set out $::env(SYNTH_DIR)
set kit $::env(PLATFORM_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# LIBRARIES
# The first library gives the units, so the LVT set leads, and its flops and clock cells are the
# ones taken. SLVT follows for late paths. RVT is read only for the clock gates that the RTL
# places, since with it free the leakage price put 90% of the cells and most flops on RVT. The
# macro's typical view comes last.
set libs {}
foreach vt {LVT SLVT RVT} {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
        lappend libs [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]] end]
    }
}
lappend libs $kit/lib/NLDM/fakeram_256x64.lib
read_liberty $libs
read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef -library $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $kit/lef/fakeram_256x64.lef

# DONT USE
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN and the scan stage can swap it for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICG* *_ASAP7_75t_R}

# DESIGN RULES
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The count by unit keeps each module, with logic still optimised across its borders.
if {$::env(SYNTH_UNITS)} { set_keep_hierarchy -all -across }

# RTL
set params {}
foreach pair [split [string trim $::env(SYNTH_PARAMS)]] {
    if {$pair ne ""} { lappend params -parameter $pair }
}
read_rtl -top $top {*}$params {*}$::env(RTL_FILES)
link_design $top

# Clock gates that the RTL places stay as written, even where one is always open.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC)

# BUILD
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/checks.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
write_register_record $out/registers.tsv

write_netlist $out/$top.v
