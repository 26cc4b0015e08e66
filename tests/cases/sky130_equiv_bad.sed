# One NAND of the sky130 reference netlist turned into a NOR
0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nor2_1 /
