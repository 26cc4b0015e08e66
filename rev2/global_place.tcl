# Global placement round the fixed islands
source [file join [file dirname [info script]] ../flow/common.tcl]

open_stage islands
load_libraries slow
read_constraints
set_routing_layers -signal $signal_layers

buffer_ports
global_placement -timing_driven -density $place_density

run_hook global_place
save_stage global_place
