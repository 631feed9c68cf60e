source /opt/signoff/sdc.tcl

# core clock, driven by the tester
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.6 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# register bank clock, driven by the tester and never pulsed with clk
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test mode on, scan enable left to the tester
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# core ports and scan chains 0 to 6, a quarter of the period each
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 10.0 [get_ports {rst_n hist_valid hist_sof hist_data[*] ret_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0.0 [get_ports {rst_n hist_valid hist_sof hist_data[*] ret_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 10.0 [get_ports {hist_ready ret_valid ret_last ret_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {hist_ready ret_valid ret_last ret_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# register bank ports and scan chain 7
set bank [at_mean_arrival hclk]
set_input_delay {*}$bank -max 10.0 [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*] scan_in[7]}]
set_input_delay {*}$bank -min 0.0 [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*] scan_in[7]}]
set_input_delay {*}$bank -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$bank -min 0.0 -add_delay [get_ports scan_en]

# scan_en is budgeted once on each clock, and the tester holds it steady across
# the edges of both clocks. The hold check of each budget is meant for the
# registers of its own clock alone; setup stays timed against both
set_false_path -hold -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
set_output_delay {*}$bank -max 10.0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[7]}]
set_output_delay {*}$bank -min 0.0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[7]}]

# clock crossings
# the settings and status handshakes are the only paths between clk and hclk.
# each path is bounded to one core cycle, which is less than the two
# destination cycles of a synchronizer, so that held data has settled before
# the synchronized control uses it. hold is not checked across the clocks

# settings request into the register bank domain
set_max_delay 7.14 -ignore_clock_latency -from [get_cells u_cdc_settings.request*] -to [get_cells u_cdc_settings.u_request_sync.stage1*]
set_false_path -hold -from [get_cells u_cdc_settings.request*] -to [get_cells u_cdc_settings.u_request_sync.stage1*]

# settings acknowledge into the core domain
set_max_delay 7.14 -ignore_clock_latency -from [get_cells u_cdc_settings.acknowledge*] -to [get_cells u_cdc_settings.u_acknowledge_sync.stage1*]
set_false_path -hold -from [get_cells u_cdc_settings.acknowledge*] -to [get_cells u_cdc_settings.u_acknowledge_sync.stage1*]

# settings held behind the acknowledge
set_max_delay 7.14 -ignore_clock_latency -from [get_cells u_cdc_settings.settings_hold*] -to [get_cells u_cdc_settings.settings_bank*]
set_false_path -hold -from [get_cells u_cdc_settings.settings_hold*] -to [get_cells u_cdc_settings.settings_bank*]

# snapshot request into the core domain
set_max_delay 7.14 -ignore_clock_latency -from [get_cells u_cdc_status.request*] -to [get_cells u_cdc_status.u_request_sync.stage1*]
set_false_path -hold -from [get_cells u_cdc_status.request*] -to [get_cells u_cdc_status.u_request_sync.stage1*]

# clear mask held behind the snapshot request
set_max_delay 7.14 -ignore_clock_latency -from [get_cells u_cdc_status.clear_hold*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_cdc_status.clear_hold*] -to [get_clocks clk]

# snapshot acknowledge into the register bank domain
set_max_delay 7.14 -ignore_clock_latency -from [get_cells u_cdc_status.acknowledge*] -to [get_cells u_cdc_status.u_acknowledge_sync.stage1*]
set_false_path -hold -from [get_cells u_cdc_status.acknowledge*] -to [get_cells u_cdc_status.u_acknowledge_sync.stage1*]

# counters and status held behind the snapshot acknowledge
set_max_delay 7.14 -ignore_clock_latency -from [get_cells {u_cdc_status.g_counter*.count_hold* u_cdc_status.cut_hold*}] -to [get_clocks hclk]
set_false_path -hold -from [get_cells {u_cdc_status.g_counter*.count_hold* u_cdc_status.cut_hold*}] -to [get_clocks hclk]
