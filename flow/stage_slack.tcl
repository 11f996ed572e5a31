# Worst setup slack by pipeline stage

source [file join [file dirname [info script]] load.tcl]
foreach name {STAGE_DEF STAGE_SPEF STAGE_TABLE FLOW_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "stage table: $name is not set"
    }
}
foreach name {STAGE_DEF STAGE_SPEF FLOW_SDC} {
    if {![file exists $::env($name)]} {
        fail "stage table: $::env($name) does not exist"
    }
}

# Read the routed layout at SS with its extracted wires
read_physical_views
read_timing_views ss
read_def $::env(STAGE_DEF)
read_spef $::env(STAGE_SPEF)

# Time it with the built tree, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
puts "stage table: read $::env(STAGE_DEF), $::env(STAGE_SPEF) and $::env(FLOW_SDC) at SS"

# Sort every endpoint into a group. Stage registers are found by the first
# word of their own name, so an SRAM pin or a clock gate never joins a stage.
set stages {in pre pp csa cpa rnd out}
set groups [concat $stages {coef shadow ahb sram out_ports bus_ports other}]
proc endpoint_group {pin} {
    global stages
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        if {[regexp {^(out_data\[[0-9]+\]|out_valid|out_marker)$} $name]} {
            return out_ports
        }
        if {[regexp {^(hrdata\[[0-9]+\]|hreadyout|hresp)$} $name]} {
            return bus_ports
        }
        return other
    }
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
        return sram
    }
    set leaf [lindex [split $cell_name .] end]
    foreach stage $stages {
        if {[string match ${stage}_* $leaf]} {
            return $stage
        }
    }
    if {[string match coef_active* $leaf]} {
        return coef
    }
    if {[string match coef_shadow* $leaf]} {
        return shadow
    }
    if {[string match u_ahb.* $cell_name]} {
        return ahb
    }
    return other
}

# Take the worst setup slack at each endpoint. Pins that no path reaches,
# such as the scan enables held by case analysis, are counted apart.
set worst {}
set worst_pin {}
foreach group $groups {
    dict set count $group 0
    dict set unconstrained $group 0
}
foreach pin [sta::endpoints] {
    set group [endpoint_group $pin]
    dict incr count $group
    set slack [get_property $pin slack_max]
    # A cell output that drives nothing, such as an unused adder carry, has a
    # slack but no path to it, so it is counted with the unconstrained pins
    set open_output [expr {![get_property $pin is_port] && [get_property $pin direction] eq "output"}]
    if {$open_output || ![string is double -strict $slack] || abs($slack) > 1e20} {
        dict incr unconstrained $group
        continue
    }
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
        dict set worst $group $slack
        dict set worst_pin $group $pin
    }
}

# Write each group's worst path, named by its start and end
set channel [open $::env(STAGE_TABLE) w]
puts $channel "group,endpoints,unconstrained,worst_ps,endpoint,startpoint"
foreach group $groups {
    set constrained [expr {[dict get $count $group] - [dict get $unconstrained $group]}]
    if {$constrained == 0} {
        puts $channel "$group,[dict get $count $group],[dict get $unconstrained $group],,,"
        puts "stage table: $group has no constrained endpoint"
        continue
    }
    set pin [dict get $worst_pin $group]
    set path [lindex [find_timing_paths -to $pin -path_delay max -sort_by_slack] 0]
    set start [get_full_name [get_property $path startpoint]]
    if {abs([get_property $path slack] - [dict get $worst $group]) > 0.05} {
        fail "stage table: the worst path to [get_full_name $pin] has [get_property $path slack] ps, not [dict get $worst $group]"
    }
    puts $channel [format "%s,%d,%d,%.1f,%s,%s" $group [dict get $count $group] \
        [dict get $unconstrained $group] [dict get $worst $group] [get_full_name $pin] $start]
    puts [format "stage table: %-9s %5d endpoints, worst %7.1f ps at %s" $group $constrained \
        [dict get $worst $group] [get_full_name $pin]]
}
close $channel
puts "stage table: wrote $::env(STAGE_TABLE)"
