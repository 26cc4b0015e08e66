# Antenna check of a layout in the open router's timer, the same command that sign-off runs. The
# router of the flow finds none where this one does, when a long wire reaches a gate on a layer
# below the one that joins its driver.
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(ANTENNA_DEF)
check_antennas -report_file $::env(ANTENNA_REPORT)
