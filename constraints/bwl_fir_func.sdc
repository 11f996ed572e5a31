# Filter constraints, functional mode

# Clocks
create_clock -name clk -period 941 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Scan shift is off in functional mode, which leaves every clock gate to its own enable
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizer is in use in functional mode, not bypassed
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Derate the SRAM twice as much, because its library has a typical corner only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x28]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x28]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# ADC word
set sample_clock [at_mean_arrival clk]
set adc_ports [get_ports {adc_data[*] adc_valid adc_marker}]
set_input_delay {*}$sample_clock -max 375 $adc_ports
set_input_delay {*}$sample_clock -min 0 $adc_ports

# Filtered word
set filtered_ports [get_ports {out_data[*] out_valid out_marker}]
set_output_delay {*}$sample_clock -max 470 $filtered_ports
set_output_delay {*}$sample_clock -min 0 $filtered_ports

# AHB-Lite port, with hresetn sampled like any bus input
set bus_clock [at_mean_arrival hclk]
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$bus_clock -max 1800 $bus_inputs
set_input_delay {*}$bus_clock -min 0 $bus_inputs
set_output_delay {*}$bus_clock -max 1800 $bus_outputs
set_output_delay {*}$bus_clock -min 0 $bus_outputs

# Sample clock reset
set reset_synchronizers [get_cells {u_reset_sync.sync_release_* u_ahb.u_clk_reset_sync.sync_release_*}]
# rst_n clears two flip-flops in each clock domain at once and is released through them, so its wire is bounded to one sample period instead of being timed to a clock
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n] -to $reset_synchronizers
# Removal is not checked on the asynchronous reset, because the second flip-flop of each synchronizer retimes its release
set_false_path -hold -from [get_ports rst_n] -to $reset_synchronizers

# Switch request into the sample clock
# The request enters a two-flop synchronizer, so only its wire is bounded, to one sample period
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to [get_cells {*u_request_sync.sync_first*}]
# Hold does not apply across the asynchronous boundary at the synchronizer
set_false_path -hold -from [get_clocks hclk] -to [get_cells {*u_request_sync.sync_first*}]

# Shadow registers into the active registers
# The active registers load only on a switch, which the synchronized request enables one bus clock after the shadows settle, so the data is bounded to that period
set_max_delay 4000 -ignore_clock_latency -from [get_cells {*coef_shadow*}] -to [get_cells {*coef_active*}]
# Hold does not apply, because the shadows stay still from before the request until after the acknowledge
set_false_path -hold -from [get_cells {*coef_shadow*}] -to [get_cells {*coef_active*}]

# Switch acknowledge into the bus clock
# The acknowledge enters a two-flop synchronizer, so only its wire is bounded, to one sample period
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_cells {*u_ack_sync.sync_first*}]
# Hold does not apply across the asynchronous boundary at the synchronizer
set_false_path -hold -from [get_clocks clk] -to [get_cells {*u_ack_sync.sync_first*}]

# Scan ports, chains 0 to 6 on clk and chain 7 on hclk
# They carry no functional data, so each gets a nominal 100 ps outside the block; the scan enable holds the inputs off
set sample_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set sample_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$sample_clock -max 100 $sample_scan_in
set_input_delay {*}$sample_clock -min 0 $sample_scan_in
set_output_delay {*}$sample_clock -max 100 $sample_scan_out
set_output_delay {*}$sample_clock -min 0 $sample_scan_out
set_input_delay {*}$bus_clock -max 100 [get_ports {scan_in[7]}]
set_input_delay {*}$bus_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus_clock -max 100 [get_ports {scan_out[7]}]
set_output_delay {*}$bus_clock -min 0 [get_ports {scan_out[7]}]
