# Settings of release 2.0's own stages

# Spare islands
# The plan covers every functional flop within island_plan_radius of an island with a spare flop
# of its clock; the layout must keep island_radius after detailed placement and on the final block.
set island_radius 200.0
set island_plan_radius 180.0
set island_width_sites 52
set island_rounds 6
set spare_tie_master sg13g2_tielo
set spare_tie_pin L_LO
set spare_tie_loads 8
set spare_flop_master sg13g2_sdfrbpq_1

# Routing keep-out over the islands on Metal1, Via1 and Metal2, one site and the spacing beyond
# the cells. A pin that must be wired keeps a hole big enough for a Via1 and a Via2 stacked on it.
set island_blockage_layers {Metal1 Via1 Metal2}
set island_blockage_margin 0.7
set island_hole_margin {Metal1 0.25 Via1 0.55 Metal2 0.55}
set island_hole_clearance 0.21

# Reset tree
# Sinks are split by location into groups of at most reset_tree_fanout, and each group gets a
# buffer at its centre, level by level up to the reset's driver.
set reset_tree_fanout 8
set reset_tree_buffers {1 sg13g2_buf_4 2 sg13g2_buf_8 3 sg13g2_buf_16}
set reset_tree_root_buffer sg13g2_buf_16

# SRAM clocks on extracted wires
# The macros' clock pins allow 0.595 ns at slow in sign-off, which reads their transition about
# 13% above the flow's own extraction.
set macro_clock_max_slew 0.45
set macro_clock_delays {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set macro_clock_late 0.01
# The SRAM reads bind at 133 MHz: 0.4 ns of lead on extracted wires leaves them about 0.1 ns
# more than 0.3 ns, and the skew stays under 0.5 ns.
set macro_clock_eco_lead 0.4

# Clock drivers
# Sites kept free beside each of the strongest clock drivers, so that a Metal1 rail between two
# feeds serves fewer of them
set clock_driver_masters {sg13g2_inv_16 sg13g2_buf_16}
set clock_driver_padding 16
