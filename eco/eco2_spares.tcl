# ECO 2, spare cells: the islands that eco/islands.py planned are put on their free sites in
# release 1.2's filled database, each input tied low by a tie cell of its island. Only the
# fillers under the new cells give way, and the sites left beside them get fill of their own.
source [file join [file dirname [info script]] eco2_common.tcl]

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
source $report_dir/islands.tcl

# Spare cells and ties
set new_cells {}
foreach entry $spare_cells {
    lassign $entry name master x y orient
    if {[$block findInst $name] ne "NULL"} { error "$name is in the start already" }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend new_cells $inst
}
puts "eco2: [llength $new_cells] spare and tie cells made"

# Fillers under the new cells give way
set taken {}
set boxes {}
foreach inst $new_cells {
    set box [$inst getBBox]
    dict lappend boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} continue
    set box [$inst getBBox]
    if {![dict exists $boxes [$box yMin]]} continue
    foreach span [dict get $boxes [$box yMin]] {
        lassign $span x0 x1
        if {[$box xMin] < $x1 && [$box xMax] > $x0} {
            lappend taken [$inst getName]
            odb::dbInst_destroy $inst
            break
        }
    }
}
filler_placement -prefix eco2_fill_ $fill_cells

# Supply pins of the new cells. The start was read from DEF by ECO 1's last stage, which keeps
# no connection rules, so they are given again as the power grid stage gives them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            if {[$iterm getNet] eq "NULL"} { lappend unconnected [$inst getName]/[[$iterm getMTerm] getName] }
        }
    }
}
if {[llength $unconnected]} { error "[llength $unconnected] supply pins on no net, such as [lindex $unconnected 0]" }
check_placement -verbose

# Tie nets
foreach entry $spare_ties {
    lassign $entry net_name driver loads
    set net [odb::dbNet_create $block $net_name]
    [[$block findInst $driver] findITerm L_LO] connect $net
    foreach load $loads {
        lassign [split $load /] inst_name pin
        set iterm [[$block findInst $inst_name] findITerm $pin]
        if {$iterm eq "NULL"} { error "no pin $load" }
        $iterm connect $net
    }
}

# The list for the later stages and the record
set report [open $report_dir/eco2_spares.txt w]
foreach inst $new_cells { puts $report "added [$inst getName]" }
foreach entry $spare_ties { puts $report "net [lindex $entry 0]" }
foreach name $taken { puts $report "removed_filler $name" }
foreach inst [$block getInsts] {
    if {[string match eco2_fill_* [$inst getName]]} { puts $report "added_filler [$inst getName]" }
}
close $report
puts "eco2: [llength $taken] fillers gave way, [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] eco2_fill_*]] fill cells added"

save_stage eco2_spares
write_def $build_dir/eco2_spares.def
