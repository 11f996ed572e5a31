# Reference pins of the port budgets at one corner

source [file join [file dirname [info script]] load.tcl]
set corner $::env(VIEW_CORNER)
set references $::env(SDC_REFERENCES)

# Read the netlist and its parasitics with one corner alone, as sign-off times it
read_physical_views
read_timing_views [list $corner]
read_verilog $::env(READ_NETLIST)
link_design [expr {[info exists ::env(VIEW_CELL)] ? $::env(VIEW_CELL) : "bwl_fir"}]
read_spef $::env(READ_SPEF)

# Read the block's constraints, which find each reference pin on the built tree
read_constraints 1
set_propagated_clock [all_clocks]

# Write each clock's reference pin and mean arrival
set channel [open $references w]
puts $channel "clock,pin,mean_ps"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {![dict exists $words -reference_pin]} {
        fail "at_mean_arrival $name gave no reference pin at [string toupper $corner]: $words"
    }
    set pin [get_full_name [dict get $words -reference_pin]]
    set mean [mean_clock_arrival $name]
    puts $channel [format "%s,%s,%.3f" $name $pin $mean]
    puts [format "sdc reference: %s at %s from %s, mean arrival %.2f ps" $name [string toupper $corner] $pin $mean]
}
close $channel
puts "sdc reference: wrote $references"
