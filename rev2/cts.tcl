# Clock trees as release 1.1 builds them, with the strongest clock drivers then kept apart
source [file join [file dirname [info script]] ../flow/cts.tcl]
source [file join [file dirname [info script]] settings.tcl]

# The builder puts the first buffers of gated branches beside their gates, and where gates
# gather (the nine column gates of the block statistics) several sg13g2_inv_16 shared one Metal1
# rail between two feeds, past its EM limit at 133 MHz. Padding spreads them over more rail.
set_placement_padding -masters $clock_driver_masters -left $clock_driver_padding -right $clock_driver_padding
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
save_stage cts
