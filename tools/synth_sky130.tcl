# gatesyn script: sky130 reference of fusion_blender at the typical corner
set design fusion_blender
set build_dir [expr {[info exists ::env(SKY130_BUILD)] ? $::env(SKY130_BUILD) : "build/sky130"}]
set out $build_dir/synth
file mkdir $out
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 1}]

# Kit views
# The SRAM macro comes with a typical Liberty only, so the cells are read at the same corner.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set sram_lib $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set tech_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set sram_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Barred cells
# As in the IHP build, scan flops, latches, delay cells, three-state drivers and clock gates are
# left out. The instantiated clock gates stay.
set dont_use {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdlclkp_* sky130_fd_sc_hd__dl*
    sky130_fd_sc_hd__clkdlybuf* sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einv*
    sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__macro_sparecell
}

# Libraries
read_liberty -dont_use $dont_use $cell_lib
read_liberty $sram_lib
read_lef $tech_lef $cell_lef $sram_lef
set_tie_cells -per_port

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set list_file [open rtl/files_sky130.f]
set sources {}
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line] && ![string match //* $line]} { lappend sources $line }
}
close $list_file
read_rtl -top $design {*}$sources

# Constraints
# The shared constraints name the IHP port driver, whose line only warns here. The sky130
# buffer of the same drive takes its place.
read_sdc -read_dir /opt/signoff constraints/func.sdc
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_memories > $out/memories.txt
write_register_record $out/registers.tsv
write_netlist $out/$design.v
