# Spoils a netlist for the equivalence check: the first inverter written on one line becomes a buffer
0,/sg13g2_inv_1 \([^ ]*\) (\.Y(/s//sg13g2_buf_1 \1 (.X(/
