# Scan flops in place of plain flops
# The swap runs before the power grid because scan replacement on IHP has crashed once the grid is built.
source [file join [file dirname [info script]] common.tcl]

open_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} { error "$scan_enable_port drives no net" }

# A scan flop has two pins more, so the flop is made anew under its own name and nets.
proc replace_cell {inst master} {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set replacement [odb::dbInst_create [ord::get_db_block] $master $name]
    foreach {pin net} $connections {
        [$replacement findITerm $pin] connect $net
    }
    return $replacement
}

set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set twin [$db findMaster [dict get $scan_twins $name]]
        set scan_flop [replace_cell $inst $twin]
        [$scan_flop findITerm SCE] connect $scan_enable
        dict incr counts $name
    } elseif {$name ni [dict values $scan_twins] && $name ne "sg13g2_slgcp_1"} {
        error "[$inst getName]: $name has no scan twin"
    }
}

set report [open $report_dir/scan_swap.txt w]
dict for {name count} $counts {
    puts $report [format "%-18s -> %-18s %6d" $name [dict get $scan_twins $name] $count]
}
puts $report [format "%-40s %6d" total [tcl::mathop::+ 0 {*}[dict values $counts]]]
close $report

save_stage scan_swap
write_def $build_dir/scan_swap.def
