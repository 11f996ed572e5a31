# Hold ECO on the routed database

source [file join [file dirname [info script]] load.tcl]

# Load the fast corner alone. The port budgets take their reference register
# at each corner, and with the slow corner loaded as well the flow chose one
# that the fast corner clocks 2.5 ps late, so the bus ports' hold into the
# SRAMs read 5 ps better in the route stage than at sign-off.
load_stage 7_power 1 {ff}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $out/reports
set delay_cell BUFx2_ASAP7_75t_L

# Margin, rounds, and the hold slack that the stage must end with; a test of
# the stage sets them to see it fail on the figure after its last round
set hold_margin [expr {[info exists ::env(FLOW_HOLD_MARGIN)] ? $::env(FLOW_HOLD_MARGIN) : 5.0}]
set rounds [expr {[info exists ::env(FLOW_HOLD_ROUNDS)] ? $::env(FLOW_HOLD_ROUNDS) : 3}]
set hold_floor [expr {[info exists ::env(FLOW_HOLD_FLOOR)] ? $::env(FLOW_HOLD_FLOOR) : 0.0}]

# Put one buffer right before each endpoint within the margin. The buffer
# drives that pin alone, so unlike the repair's buffers on a shared net it
# keeps its slew at SS, which this session cannot see.
set inserted 0
for {set round 1} {$round <= $rounds} {incr round} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/reports/7_eco.spef
    read_spef $out/reports/7_eco.spef
    set worst [worst_slack -min]
    puts [format "flow: hold round %d, worst hold %.1f ps at FF" $round $worst]
    if {$worst >= $hold_margin} {
        break
    }
    report_checks -path_delay min -group_path_count 5 > $out/reports/7_eco.round$round.rpt
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -slack_max $hold_margin] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} {
            fail "output port [get_full_name $pin] misses hold by [get_property $path slack] ps"
        }
        lappend pins [get_full_name $pin]
    }
    remove_fillers
    global_route -start_incremental
    foreach pin_name [lsort -unique $pins] {
        set iterm [$block findITerm $pin_name]
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin_name] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name hold_eco -net_name hold_eco_net
        incr inserted
    }
    puts "flow: hold round $round buffered [llength [lsort -unique $pins]] endpoints"
    detailed_placement
    global_route -end_incremental
    fill_rows
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
        -output_drc $out/reports/7_eco.drc.rpt
    set markers [detailed_route_num_drvs]
    if {$markers > 0} {
        fail "detailed routing in the hold ECO left $markers violations (see $out/reports/7_eco.drc.rpt)"
    }
}

# Time the layout once more after the last round's buffers and routing, so
# the stage passes or fails on the layout that it saves
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/reports/7_eco.spef
read_spef $out/reports/7_eco.spef
set worst [worst_slack -min]
puts [format "flow: after the hold ECO, worst hold %.1f ps at FF" $worst]
report_checks -path_delay min -group_path_count 5 > $out/reports/7_eco.final.rpt
if {$worst < $hold_floor} {
    fail [format "worst hold %.1f ps at FF after the ECO, under %.1f ps" $worst $hold_floor]
}
puts "flow: the hold ECO inserted $inserted buffers"
check_supplies
save_stage 7_eco
