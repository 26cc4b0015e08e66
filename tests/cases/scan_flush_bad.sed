# Spoils a stitched netlist for the scan flush, which must then fail on chains 1, 2 and 5
# First links of chains 1 and 2 exchanged
s/\.SCD(scan_in_buffered_1)/.SCD(scan_in_swapped)/
s/\.SCD(scan_in_buffered_2)/.SCD(scan_in_buffered_1)/
s/\.SCD(scan_in_swapped)/.SCD(scan_in_buffered_2)/
# Chain 5 cut at its input buffer
/ scan_in_buffer_5 (/s/\.A(scan_in\[5\])/.A(1'b0)/
