source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]

# SCAN FLOPS
# Synthesis maps every register to DFFHQN, whose scan twin SDFH has the same QN output, so each is
# replaced in place under its own name. SE goes to scan_en, and SI loops back from QN until the
# chains are stitched after the first global placement.
set scan_enable [port_net $block scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.+)$} $master_name -> drive vt]} continue
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { error "the kit has no scan twin of $master_name" }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    $scan setLocation $x $y
    $scan setOrient $orient
    $scan setPlacementStatus $status
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [output_net $block $scan QN]
    incr swapped
}
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { error "[$inst getName] has no scan twin" }
}

# REPORTS
set notes [open $out/scan.rpt w]
puts $notes "scan_flops $swapped"
close $notes
stage_reports $out
save_stage $out
