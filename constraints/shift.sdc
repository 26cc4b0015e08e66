# fusion_blender, scan shift at 25 MHz

# Clocks from the tester
set shift_period 40.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]

# Margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Test controls
# The tester holds both high for the whole shift, which selects the scan inputs and bypasses the reset synchronizer.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set bus_edge [at_mean_arrival hclk]
set pin_budget [expr {0.4 * $shift_period}]

# Pins on the core clock
set core_inputs [get_ports {fetch_req_ready fetch_rsp_valid fetch_rsp_data* sv_valid sv_data* out_ready
    rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {fetch_req_valid fetch_req_addr* fetch_rsp_ready sv_ready out_valid out_data*
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $pin_budget $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max $pin_budget $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# Pins on the AHB clock
set bus_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[7]}]
set bus_outputs [get_ports {hreadyout hrdata* hresp scan_out[7]}]
set_input_delay {*}$bus_edge -max $pin_budget $bus_inputs
set_input_delay {*}$bus_edge -min 0.0 $bus_inputs
set_output_delay {*}$bus_edge -max $pin_budget $bus_outputs
set_output_delay {*}$bus_edge -min 0.0 $bus_outputs

# Crossings between clk and hclk
# No chain crosses clocks, and the functional crossings stay asynchronous in test, so each path is
# bounded to one shift period and hold is not checked.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Core reset
# In test mode rst_n bypasses the synchronizer and reaches every core flop. The tester holds it
# through the shift, so it is bounded like a crossing and its removal is not checked.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
