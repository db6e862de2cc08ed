# DONT USE
# Weak drives (x1p, xp) are barred but for the HB delay cells kept for hold. DFFHQx4 has no scan
# twin, latches and negative-edge or reset flops have no place in a full-scan design. RVT is barred
# too, because resizing took 80% of the cells to RVT at placement and spent slack that the clock
# tree and routing need. No stage recovers leakage, so the only RVT logic cells are the RTL's own
# clock gates (ICGx1) that repair leaves at their size. Repair moves cells between LVT and SLVT alone.
set dont_use [get_lib_cells *_ASAP7_75t_R]
foreach cell [get_lib_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}] {
    if {![string match HB* [get_name $cell]]} { lappend dont_use $cell }
}
foreach pattern {DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL*} {
    lappend dont_use {*}[get_lib_cells $pattern]
}
set_dont_use $dont_use

# CELL LISTS
proc kit_cells {names} {
    foreach name $names {
        if {[[ord::get_db] findMaster $name] eq "NULL"} { error "the kit has no cell $name" }
    }
    return $names
}
set clock_buffers [kit_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}]
set clock_root_buffer BUFx12_ASAP7_75t_L
set hold_cells [kit_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}]
set tie_high [kit_cells TIEHIx1_ASAP7_75t_L]/H
set tie_low [kit_cells TIELOx1_ASAP7_75t_L]/L
set tap_cell [kit_cells TAPCELL_ASAP7_75t_L]

# ROUTING LAYERS
# M8 and M9 carry only the supply mesh. The floorplan calls this once its tracks are made.
proc restrict_routing {} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}
if {[llength [[ord::get_db_block] getTrackGrids]]} { restrict_routing }

# SLVT CAP
# The share of SLVT cells is held under 28% of all cells. Repair may swap Vt, so each stage calls
# this before a repair and bars SLVT once the share comes within a margin of the cap.
set slvt_cap 0.28
proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    expr {$cells ? double($slvt) / $cells : 0.0}
}

proc hold_slvt_cap {{margin 0.02}} {
    if {[slvt_share] > $::slvt_cap - $margin} {
        set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    }
}
