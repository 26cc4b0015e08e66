# Filler cells on the repaired, routed block, which is then the one handed off
source [file join [file dirname [info script]] common.tcl]

open_stage eco
filler_placement $fill_cells
global_connect
check_placement -verbose

run_hook fill
save_stage fill
write_def $build_dir/fill.def
write_verilog -remove_cells $fill_cells $build_dir/fill.v
