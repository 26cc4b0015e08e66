# Final layout at one corner, with one activity, for the power and current checks
source flow/common.tcl

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
    return $::env($name)
}

set corner [setting EM_CORNER]
set activity [setting EM_ACTIVITY]
set spef [setting EM_SPEF]
set out_dir [setting EM_OUT]
file mkdir $out_dir

# Supply of each corner, as the cell libraries give it
set corner_volts [dict create slow 1.08 typ 1.20 fast 1.32]
if {![dict exists $corner_volts $corner]} {
    puts "FAIL unknown corner $corner"
    exit 1
}
set volts [dict get $corner_volts $corner]
set output [open $out_dir/supply_$corner.txt w]
puts $output $volts
close $output

foreach file [list $build_dir/fill.odb $spef] {
    if {![file exists $file]} {
        puts "FAIL no file $file"
        exit 1
    }
}
# Functional mode: the flow's own reading leaves scan_en free, but power is judged with scan held off
open_stage fill
load_libraries $corner
set clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Core clock period of the session, which the constraints take from CLK_PERIOD_NS
set output [open $out_dir/period_${corner}_$activity.txt w]
puts $output [get_property [get_clocks clk] period]
close $output

# Activity
# The workload's comes from its gate-level run. The bound gives every data net the same toggle
# rate per core clock period, and clocks toggle at their own rate.
switch $activity {
    workload {
        read_saif -scope [setting EM_SAIF_SCOPE] [setting EM_SAIF]
    }
    bound {
        set_power_activity -global -activity [setting EM_BOUND_RATE] -clock clk
    }
    default {
        puts "FAIL unknown activity $activity"
        exit 1
    }
}
puts "corner $corner, $volts V, activity $activity"
