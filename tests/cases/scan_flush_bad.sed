# Spoils a stitched netlist for the scan flush, which must then fail on chains 1, 2 and 5
# Chains 1 and 2 fed from each other's scan input
s/\.\([A-Z0-9_]*\)(scan_in\[1\])/.\1(scan_in_swapped)/
s/\.\([A-Z0-9_]*\)(scan_in\[2\])/.\1(scan_in[1])/
s/\.\([A-Z0-9_]*\)(scan_in_swapped)/.\1(scan_in[2])/
# Chain 5 cut at its scan input
s/\.\([A-Z0-9_]*\)(scan_in\[5\])/.\1(1'b0)/
