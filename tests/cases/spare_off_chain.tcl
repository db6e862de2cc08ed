source $::env(FLOW_DIR)/config.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(DEF)
set block [ord::get_db_block]

# SPARE FLOP OFF ITS CHAIN
# The first spare flop is taken out of its chain as if it had never been stitched: its scan loads
# move to its scan input net, and SI goes to its tied D.
set flop ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        set flop $inst
        break
    }
}
if {$flop eq ""} { error "no spare flop in $::env(DEF)" }
set feed [[$flop findITerm SI] getNet]
set output [[$flop findITerm QN] getNet]
if {$feed eq "NULL" || $output eq "NULL"} { error "[$flop getName] is not stitched" }
foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $feed
}
foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $feed
}
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect [[$flop findITerm D] getNet]
[$flop findITerm QN] disconnect
odb::dbNet_destroy $output

# SPARE GATE WITH AN OPEN INPUT
set gate ""
foreach inst [$block getInsts] {
    if {[string match spare_*_nand2 [$inst getName]]} {
        set gate $inst
        break
    }
}
if {$gate eq ""} { error "no spare NAND in $::env(DEF)" }
[$gate findITerm B] disconnect

write_def $::env(BAD_DEF)
puts "took [$flop getName] off its chain and opened input B of [$gate getName]"
