# Static drop of each supply at the typical corner, fed at the chip's strap crossings
source [file join [file dirname [info script]] common.tcl]

open_stage fill
load_libraries typ
read_tree_constraints
read_spef $build_dir/eco.spef
set_power_activity -global -activity $estimate_activity
report_power > $report_dir/ir.power.txt

set file [open $report_dir/ir.summary.txt w]
foreach net {VDD VSS} {
    sta::with_output_to_variable result {
        analyze_power_grid -net $net -vsrc $build_dir/ir/$net.vsrc -voltage_file $build_dir/ir/$net.voltage.csv
    }
    puts $result
    puts $file "$net\n$result"
}
close $file
