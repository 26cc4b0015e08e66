# fusion_blender, functional mode

# Core clock
# 8.333 ns (120 MHz) as specified. A speed grade gives its own period in the variable
# CLK_PERIOD_NS: 7.5 ns (133 MHz) is the one that the layout is built and signed off at as well.
set clk_period 8.333
if {[info exists ::env(CLK_PERIOD_NS)]} { set clk_period $::env(CLK_PERIOD_NS) }
create_clock -name clk -period $clk_period [get_ports clk]

# AHB clock
set hclk_period 15.15
create_clock -name hclk -period $hclk_period [get_ports hclk]

# Margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Test controls
# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set bus_edge [at_mean_arrival hclk]

# Frame store, north
set fetch_inputs [get_ports {fetch_req_ready fetch_rsp_valid fetch_rsp_data*}]
set fetch_outputs [get_ports {fetch_req_valid fetch_req_addr* fetch_rsp_ready}]
set_input_delay {*}$core_edge -max 4.2 $fetch_inputs
set_input_delay {*}$core_edge -min 0.0 $fetch_inputs
set_output_delay {*}$core_edge -max 4.2 $fetch_outputs
set_output_delay {*}$core_edge -min 0.0 $fetch_outputs

# SV input, west, and fused output, east
set stream_inputs [get_ports {sv_valid sv_data* out_ready}]
set stream_outputs [get_ports {sv_ready out_valid out_data*}]
set_input_delay {*}$core_edge -max 3.3 $stream_inputs
set_input_delay {*}$core_edge -min 0.0 $stream_inputs
set_output_delay {*}$core_edge -max 3.3 $stream_outputs
set_output_delay {*}$core_edge -min 0.0 $stream_outputs

# AHB-Lite slave, west
# hresetn is released on an hclk edge and resets the slave directly, so recovery and removal are timed.
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$bus_edge -max 6.0 $ahb_inputs
set_input_delay {*}$bus_edge -min 0.0 $ahb_inputs
set_output_delay {*}$bus_edge -max 6.0 $ahb_outputs
set_output_delay {*}$bus_edge -min 0.0 $ahb_outputs

# Reset and test pins, south
set core_pins [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -max [expr {0.5 * $clk_period}] $core_pins
set_input_delay {*}$core_edge -min 0.0 $core_pins
set_input_delay {*}$bus_edge -max [expr {0.5 * $hclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$bus_edge -min 0.0 [get_ports {scan_in[7]}]
set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -max [expr {0.5 * $clk_period}] $core_chains
set_output_delay {*}$core_edge -min 0.0 $core_chains
set_output_delay {*}$bus_edge -max [expr {0.5 * $hclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$bus_edge -min 0.0 [get_ports {scan_out[7]}]

# Crossings between clk and hclk
# The clocks are asynchronous. Single bits enter two-flop synchronizers and the register set is held
# while its request crosses, so each path is bounded to one core period and hold is not checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Core reset
# rst_n is asserted asynchronously and released through the reset synchronizer, so it is bounded
# like a crossing and its removal is not checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
