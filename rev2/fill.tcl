# Filler cells on the repaired, routed block, once the islands' keep-outs are gone
source [file join [file dirname [info script]] ../flow/common.tcl]

open_stage eco
set block [ord::get_db_block]

# The keep-outs served only while the block was routed, and a later metal change must reach the
# spare pins under them
set obstructions [llength [$block getObstructions]]
foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
set blockages [llength [$block getBlockages]]
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
puts "fill: $obstructions routing obstructions and $blockages placement blockages of the islands removed"

filler_placement $fill_cells
global_connect
check_placement -verbose

run_hook fill
save_stage fill
write_def $build_dir/fill.def
write_verilog -remove_cells $fill_cells $build_dir/fill.v
