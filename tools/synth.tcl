# gatesyn script: fusion_blender at the slow corner
source flow/settings.tcl
set out $build_dir/synth
file mkdir $out
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 1}]

# Libraries
# The cell library comes first because it sets the units, and the macros' last.
read_liberty -dont_use $synth_dont_use [dict get $cell_libs slow]
read_liberty {*}[dict get $macro_libs slow]
read_lef $tech_lef $cell_lef {*}$macro_lefs
set_tie_cells -per_port

# Registers as written
# The sign-off RTL check pairs registers by name, so constant and equal registers stay and
# none stores its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set rtl_list [expr {[info exists ::env(RTL_LIST)] ? $::env(RTL_LIST) : "rtl/files_ihp.f"}]
set list_file [open $rtl_list]
set sources {}
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line] && ![string match //* $line]} { lappend sources $line }
}
close $list_file
read_rtl -top $design {*}$sources

# Constraints
read_sdc -read_dir /opt/signoff $func_sdc

# Aim short of the period
# Synthesis otherwise spends every spare picosecond of a stage on area, which leaves nothing for
# the clock tree, wires and OCV that the estimate does not see.
set_layout_estimate -figures {aim 0.92}

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_check_types > $out/limits.txt
report_memories > $out/memories.txt
write_register_record $out/registers.tsv
write_netlist $out/$design.v
