# Clock insertion and port timing of the routed block

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] port_timing.tcl]
set corner $::env(VIEW_CORNER)
set table_dir $::env(VIEW_TABLE_DIR)
file mkdir $table_dir

# Load one corner of the routed block with its extracted wires
load_stage 8_final 1 [list $corner]
set_propagated_clock [all_clocks]
read_spef $out/8_final.spef
puts "block timing: routed layout at [string toupper $corner] with $out/8_final.spef and $::env(FLOW_SDC)"

# Earliest and latest arrival of each clock's rising edge at its registers
# and at the SRAM clock pins
proc write_insertion {channel derate} {
    global corner
    foreach clock {clk hclk} {
        set sinks [dict create registers {} srams {}]
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set kind [expr {[get_property [get_cells -of_objects $pin] is_memory] ? "srams" : "registers"}]
            sta::with_output_to_variable text [list report_arrival -digits 3 $pin]
            if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                fail "no rising $clock arrival at [get_full_name $pin]"
            }
            dict lappend sinks $kind [list $early $late [get_full_name $pin]]
        }
        dict for {kind arrivals} $sinks {
            if {[llength $arrivals] == 0} {
                continue
            }
            set first [lindex [lsort -real -index 0 $arrivals] 0]
            set last [lindex [lsort -real -index 1 $arrivals] end]
            puts $channel [format "%s,%s,%s,%s,%d,%.2f,%s,%.2f,%s" $clock $corner $kind $derate \
                [llength $arrivals] [lindex $first 0] [lindex $first 2] [lindex $last 1] [lindex $last 2]]
            puts [format "block timing: %s %s at %d %s, %.1f to %.1f ps (%s)" $clock [string toupper $corner] \
                [llength $arrivals] $kind [lindex $first 0] [lindex $last 1] $derate]
        }
    }
}

# Measure insertion with the derates that the block is closed to, then time
# the ports, then measure insertion once more without derates
set insertion_csv $table_dir/insertion_routed_$corner.csv
set channel [open $insertion_csv w]
puts $channel "clock,corner,sinks,derate,count,earliest_ps,earliest_pin,latest_ps,latest_pin"
write_insertion $channel ocv

write_port_timing $table_dir/ports_block_$corner.csv $corner

unset_timing_derate
write_insertion $channel none
close $channel
puts "block timing: wrote $insertion_csv"
