# Filler cells
# Fill goes in ahead of detailed routing, where the router sees it and stays clean around it.
source [file join [file dirname [info script]] common.tcl]

open_stage global_route
filler_placement $fill_cells
global_connect
check_placement -verbose

run_hook fill
save_stage fill
