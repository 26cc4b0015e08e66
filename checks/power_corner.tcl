# Power of the final layout by group, at one corner and with one activity
source [file join [file dirname [info script]] em_setup.tcl]

report_power -digits 4 -format json > $out_dir/power_${corner}_$activity.json
report_power -digits 4 > $out_dir/power_${corner}_$activity.txt
