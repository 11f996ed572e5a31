# Power recovery on the routed database

source [file join [file dirname [info script]] load.tcl]

# Load the slow corner alone, because a slower cell only adds hold slack
load_stage 7_route 1 {ss}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $out/reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/reports/7_power.spef
read_spef $out/reports/7_power.spef
set margin $::env(FLOW_POWER_MARGIN)
set start_slack [worst_slack -max]
puts [format "flow: worst setup %.1f ps at SS before power recovery, margin %.1f ps" $start_slack $margin]

# Take the worst setup slack through a cell's outputs
proc cell_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# List the LVT and SLVT cells with a slower twin free for use: RVT, and for
# SLVT also LVT. A swap keeps the size, so the weakest sizes are free here
# too. Clock tree buffers are listed as well. No data path runs through them,
# so each is kept, and the final setup check below and the hold ECO at FF
# judge what their later clock does. Clock gates and cells under dont_touch
# stay as they are.
unset_dont_use {*xp*_ASAP7_75t_R *xp*_ASAP7_75t_L}
set_dont_use {XNOR2*_ASAP7_75t_R XOR2*_ASAP7_75t_R HAxp5_ASAP7_75t_R}
set candidates {}
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set original [get_property $cell ref_name]
    if {[$inst isDoNotTouch] || ![regexp {^(.*)_ASAP7_75t_(L|SL)$} $original -> base flavour]} {
        continue
    }
    set twins {}
    foreach slower [expr {$flavour eq "SL" ? {R L} : {R}}] {
        set twin [get_lib_cells -quiet */${base}_ASAP7_75t_$slower]
        if {[llength $twin] > 0 && ![get_property [lindex $twin 0] dont_use]} {
            lappend twins [lindex $twin 0]
        }
    }
    if {[llength $twins] > 0} {
        lappend candidates [list [cell_slack $cell] $cell $original $twins]
    }
}
puts "flow: [llength $candidates] LVT and SLVT cells have a slower twin"

# Swap the cells from the most slack down, each to its slowest twin that
# keeps every path through the cell above the margin. A later swap is checked
# against every path through its own cell, which includes the paths of the
# cells already swapped.
set swapped [dict create]
set kept 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack cell original twins
    if {$slack < $margin} {
        break
    }
    set done 0
    foreach twin $twins {
        replace_cell $cell $twin
        if {[cell_slack $cell] >= $margin} {
            dict set swapped [get_full_name $cell] $original
            set done 1
            break
        }
    }
    if {!$done} {
        replace_cell $cell [lindex [get_lib_cells */$original] 0]
        incr kept
    }
}

# Take back the swaps on paths that a changed input load has pushed under
# the margin, which the check through each cell does not see
for {set round 1} {$round <= 5 && [worst_slack -max] < $margin} {incr round} {
    set restored 0
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set name [get_full_name [[get_property $point pin] instance]]
            if {[dict exists $swapped $name]} {
                replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $swapped $name]] 0]
                dict unset swapped $name
                incr restored
            }
        }
    }
    puts "flow: power recovery round $round took back $restored swaps on paths under the margin"
}

# Take back the swaps whose outputs break the library's slew limit, because
# a slower flavour drives the same wire with a slower edge
set slew_report $out/reports/7_power.slew.rpt
for {set round 1} {$round <= 5} {incr round} {
    report_check_types -max_slew -violators > $slew_report
    set violators {}
    foreach line [split [read [set channel [open $slew_report]]][close $channel] \n] {
        if {[regexp {^(\S+)/[^/\s]+\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            lappend violators $name
        }
    }
    set restored 0
    foreach name $violators {
        if {[dict exists $swapped $name]} {
            replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $swapped $name]] 0]
            dict unset swapped $name
            incr restored
        }
    }
    puts "flow: power recovery slew round $round, [llength $violators] pins over the slew limit, $restored swaps taken back"
    if {$restored == 0} {
        break
    }
}

set end_slack [worst_slack -max]
puts [format "flow: %d cells swapped to a slower flavour, %d kept; worst setup %.1f ps at SS" \
    [dict size $swapped] $kept $end_slack]
if {$end_slack < min($margin, $start_slack)} {
    fail [format "power recovery left %.1f ps of setup slack, under the margin of %.1f ps" $end_slack $margin]
}
save_stage 7_power
