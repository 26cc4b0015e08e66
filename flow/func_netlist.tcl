# Functional netlist: the routed netlist with the scan outputs tied low, as the RTL has them,
# for the equivalence check
source [file join [file dirname [info script]] common.tcl]

open_stage detail_route
set block [ord::get_db_block]
set tie [[ord::get_db] findMaster sg13g2_tielo]
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set index [string trim [string range [$bterm getName] 8 end] {[]}]
    set net [odb::dbNet_create $block "scan_out_low_$index"]
    $bterm disconnect
    $bterm connect $net
    set cell [odb::dbInst_create $block $tie "scan_out_tie_$index"]
    [$cell findITerm L_LO] connect $net
}
file mkdir $build_dir/func
write_verilog -remove_cells $fill_cells $build_dir/func/$design.v
