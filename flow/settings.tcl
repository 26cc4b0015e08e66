# Layout settings by stage

set design fusion_blender
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set report_dir $build_dir/reports

# Kit views
# Cells come from the flow platform, as sign-off reads them. The SRAMs come from the kit's own
# folder, because the platform's copy of the 512x64 Liberty gives its output load limit as
# 6.4e-14 pF, which no net meets; sign-off is pointed at the same files.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

set cell_libs {}
dict for {corner name} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
    dict set cell_libs $corner $platform_dir/lib/sg13g2_stdcell_$name.lib
}

set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $sram_dir/lef/$master.lef
    dict for {corner name} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} {
        dict lappend macro_libs $corner $sram_dir/lib/${master}_$name.lib
    }
}

set rc_script $platform_dir/setRC.tcl
set func_sdc constraints/func.sdc

# Synthesis
# Scan flops are kept out so that every register maps to a plain flop, which the scan swap
# replaces after the floorplan. Delay cells are left to hold repair, and the RTL has no latches.
set synth_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_*}
set layout_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}

# Floorplan
set utilization 0.53
set aspect 1.5
# Room for the macro hold buffers, which the netlist does not have yet
set hold_buffer_area 25000
# The core ring needs 16 um of each margin. The margins are whole sites and whole rows from the
# die's corner, so that the tracks at zero offset line up with sites and rows.
set core_margin_x 26.88
set core_margin_y 26.46
set site CoreSite
set site_width 0.48
set row_height 3.78

# Macro rows: north band N1 and N2, south-east block S1 and S2
set macro_gap 120.0
set north_channel 150.0
set delay_channel 120.0
set delay_column_gap 120.0
set macro_halo 10.0

# Each group must match exactly this many macro instances; sorted names give the order
set macro_groups {
    bank   {pattern *line_cache*  count 4}
    stats  {pattern *stats*       count 1}
    weight {pattern *weight*      count 1}
    delay  {pattern *delay*       count 4}
}

# Tracks on the cells' grid
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch 0.48
set track_y_pitch 0.42
set signal_layers Metal1-Metal5
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal2

# Scan
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set scan_chains {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 hclk}
set scan_band_height 40.0
set scan_port_buffer sg13g2_buf_2
# First flop of every sync_cell, matched against names without escapes
set sync_first_stage {*.first_stage*}

# Power grid
set ring_layers {Metal5 TopMetal1}
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.0
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
# Metal5 runs east-west like the rails, and a strap blocks the via stacks from the rails near
# it to TopMetal1. So each strap lies on a rail of its own net (VDD on odd row edges, VSS on
# even ones) and feeds that rail directly. The straps stay under 1.4 um, above which a via to
# them needs two cuts.
set core_strap_width 1.2
set core_strap_pitch [expr {22 * $row_height}]
set core_strap_offset [expr {5 * $row_height - $core_strap_width / 2}]
set core_strap_spacing [expr {11 * $row_height - $core_strap_width}]
set sram_strap_width 2.2
set sram_strap_pitch 40.0
set sram_strap_offset 10.0

# Placement
set place_density 0.60

# Clock tree
# The cells' fanout limit of 8 binds the tree too, so leaf clusters hold 8 sinks at most. The
# builder spends skew on timing unless bounded. With the 5% derates the timer adds a tenth of the
# insertion delay (about 0.2 ns) to the 0.6 ns skew limit, so the bound is a quarter of it.
set cts_cluster_size 8
set cts_max_skew 0.15
# The clk port sits at the south-west corner, far from most sinks, so a trunk of strong buffers
# takes the clock to a root at the die's centre and the builder works below that. A buffer every
# 720 um (Manhattan) was 0.2 ns faster than one every 400 um, and its slew stays under 0.1 ns.
set cts_trunk_buffer sg13g2_buf_16
set cts_trunk_step 720.0
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
# An SRAM read takes 6.9 ns of the 7.5 ns period at the slow corner, and the capture flop's setup
# and the uncertainty another 0.6 ns, so each macro's clock runs ahead of its capture registers.
# 0.3 ns leaves room under the 0.6 ns skew limit for the registers' own spread.
set macro_clock_lead 0.3
set macro_clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_max_fanout 8

# Timing repair
# Hold into the SRAMs needs 0.1 ns of margin to survive extraction.
set setup_margin 0.05
set hold_margin 0.1
# On sign-off's own parasitics a small margin is enough, and 0.1 ns there pads hundreds of
# paths that already meet.
set eco_hold_margin 0.03
set repair_corners {slow fast}

# Global routing
# Metal2 and Metal3 carry most pin access, so they are derated most.
set layer_adjustments {Metal1 0.3 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30

# Fill cells only: decap cells break Metal1 spacing at the cell edges on this kit.
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set rcx_rules $platform_dir/IHP_rcx_patterns.rules

# Chip supply
# The chip's TopMetal2 straps, which feed the block's TopMetal1 straps where they cross, run
# east-west every 150 um for each net, VSS halfway between two VDD straps.
set chip_strap_pitch 150.0
set chip_strap_offset 75.0
set supply_volts 1.2
# Toggle rate of the drop estimate, in the absence of the workload's activity
set estimate_activity 0.2

# Stream-out
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds
set macro_gds [lmap master $macro_masters { string cat $sram_dir/gds/$master.gds }]
set layer_tech $platform_dir/sg13g2.lyt
set layer_map $platform_dir/sg13g2.map
