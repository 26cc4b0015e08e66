# Global placement
source [file join [file dirname [info script]] common.tcl]

open_stage pdn
load_libraries slow
read_constraints
set_routing_layers -signal $signal_layers

buffer_ports
global_placement -timing_driven -density $place_density

run_hook global_place
save_stage global_place
