# Routing

source [file join [file dirname [info script]] load.tcl]
load_stage 6_shift 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $out/reports

# Keep signals on M2 to M7 and clock trunks on M5 to M7, and hold back a
# quarter of each layer's tracks for the detailed router's detours
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route globally; any overflow stops the stage here
global_route -congestion_iterations 100 -congestion_report_file $out/reports/7_route.congestion.rpt

# Repair timing on the routes, setup to the margin that power recovery keeps,
# then route the changes again
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(FLOW_POWER_MARGIN)
repair_timing -hold -hold_margin 10
repair_design
detailed_placement
check_placement -verbose
global_route -congestion_iterations 100 -congestion_report_file $out/reports/7_route.congestion.rpt

# Check the antenna rules on the global routes. The kit's technology file has
# none, so this finds nothing to repair and no diode cell is needed.
check_antennas -report_file $out/reports/7_route.antenna.rpt

# Fill the rows before detailed routing, so the router sees the fill's rails
fill_rows

# Route in detail on M2 to M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $out/reports/7_route.drc.rpt

# Repair hold once more on the extracted wires, and route the change. The
# estimates before routing miss the SRAM clock wires by 10 to 20 ps, which
# the SRAMs' 50 ps of hold cannot spare.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/reports/7_route_detailed.spef
read_spef $out/reports/7_route_detailed.spef
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 5
repair_design
detailed_placement
global_route -end_incremental
fill_rows
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $out/reports/7_route.drc.rpt
set markers [detailed_route_num_drvs]
puts "flow: detailed routing left $markers violations"
if {$markers > 0} {
    fail "detailed routing left $markers violations (see $out/reports/7_route.drc.rpt)"
}
check_antennas -report_file $out/reports/7_route.antenna_final.rpt
check_supplies
save_stage 7_route
