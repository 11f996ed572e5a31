# Filter constraints, scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Scan flip-flops take their scan input, and every clock gate is held open, during shift
set_case_analysis 1 [get_ports scan_en]
# rst_n drives the sample clock reset directly in test mode, so the tester controls it
set_case_analysis 1 [get_ports test_mode]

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

# Sample clock ports, chains 0 to 6 and the reset
set sample_clock [at_mean_arrival clk]
set sample_inputs [get_ports {adc_data[*] adc_valid adc_marker rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set sample_outputs [get_ports {out_data[*] out_valid out_marker scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$sample_clock -max 3000 $sample_inputs
set_input_delay {*}$sample_clock -min 0 $sample_inputs
set_output_delay {*}$sample_clock -max 3000 $sample_outputs
set_output_delay {*}$sample_clock -min 0 $sample_outputs

# Bus clock ports and chain 7
set bus_clock [at_mean_arrival hclk]
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn scan_in[7]}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[7]}]
set_input_delay {*}$bus_clock -max 3000 $bus_inputs
set_input_delay {*}$bus_clock -min 0 $bus_inputs
set_output_delay {*}$bus_clock -max 3000 $bus_outputs
set_output_delay {*}$bus_clock -min 0 $bus_outputs

# Switch request into the sample clock
# The synchronizers stay plain flip-flops outside the chains, so their inputs keep the functional bound of one sample period
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to [get_cells {*u_request_sync.sync_first*}]
# Hold does not apply across the asynchronous boundary at the synchronizer
set_false_path -hold -from [get_clocks hclk] -to [get_cells {*u_request_sync.sync_first*}]

# Shadow registers into the active registers
# Functional crossing, bounded as in functional mode to one bus clock, because the active registers load only on a synchronized switch
set_max_delay 4000 -ignore_clock_latency -from [get_cells {*coef_shadow*}] -to [get_cells {*coef_active*}]
# Hold does not apply, because the shadows stay still from before the request until after the acknowledge
set_false_path -hold -from [get_cells {*coef_shadow*}] -to [get_cells {*coef_active*}]

# Switch acknowledge into the bus clock
# The synchronizers stay plain flip-flops outside the chains, so their inputs keep the functional bound of one sample period
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_cells {*u_ack_sync.sync_first*}]
# Hold does not apply across the asynchronous boundary at the synchronizer
set_false_path -hold -from [get_clocks clk] -to [get_cells {*u_ack_sync.sync_first*}]
