# Hold in scan shift

source [file join [file dirname [info script]] load.tcl]
load_stage 6_cts 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair hold against the shift constraints as well. They time the release
# of rst_n at the reset synchronizers' asynchronous clear, which the
# functional constraints exempt, and the chains at the shift clock.
repair_timing -hold -hold_margin 5
repair_design
detailed_placement
check_placement -verbose
save_stage 6_shift
