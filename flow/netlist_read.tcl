# Read back the netlist with its parasitics and one mode's constraints

source [file join [file dirname [info script]] load.tcl]
set netlist $::env(READ_NETLIST)
set spef $::env(READ_SPEF)
set corner $::env(VIEW_CORNER)

# Read the netlist at one corner with its extracted wires
read_physical_views
read_timing_views [list $corner]
read_verilog $netlist
link_design [expr {[info exists ::env(VIEW_CELL)] ? $::env(VIEW_CELL) : "bwl_fir"}]
read_spef $spef
set label "netlist [file tail $netlist] (module [[ord::get_db_block] getName]) with [file tail $::env(FLOW_SDC)] at [string toupper $corner]"
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing [dict create unannotated {} partial {}]
set kind ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set kind unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
        set kind partial
    } elseif {$kind ne "" && [string trim $line] ne ""} {
        dict lappend missing $kind [string trim $line]
    }
}
if {$kind ne "partial"} {
    fail "no annotation report for $spef"
}

# An output pin that drives no net needs no parasitics
set open {}
dict for {kind pins} $missing {
    foreach pin $pins {
        if {[get_nets -of_objects [get_pins $pin]] eq "NULL"} {
            lappend open $pin
            dict set missing $kind [lsearch -all -inline -not -exact [dict get $missing $kind] $pin]
        }
    }
}
if {[llength [concat {*}[dict values $missing]]] > 0} {
    puts $annotation
    fail "$spef leaves [llength [dict get $missing unannotated]] drivers without parasitics\
        and [llength [dict get $missing partial]] in part"
}

# Refuse every source from here on where the constraints must stand alone,
# as in a timer without the sign-off command's procedures
set standalone [info exists ::env(READ_STANDALONE)]
if {$standalone} {
    proc source {args} {
        error "source $args refused, because the constraints must stand alone"
    }
}

# Time it with the built tree, as the block was closed
if {[catch {read_constraints 1} message]} {
    fail "$label: $message"
}
if {$standalone && [llength [info commands *mean_*arrival]] > 0} {
    fail "$label: [info commands *mean_*arrival] came from outside the constraints"
}
set_propagated_clock [all_clocks]
check_constraints
set clocks [join [lmap clock [all_clocks] { format "%s %.0f ps" [get_name $clock] [get_property $clock period] }] {, }]
foreach check {max min} {
    sta::with_output_to_variable text [list report_worst_slack -$check -digits 2]
    if {![regexp {worst slack \S+ ([-0-9.]+)} $text -> worst($check)]} {
        fail "no worst $check slack in $label"
    }
}

# Worst slack of the port paths, which the reference pins set
foreach check {max min} {
    foreach {side ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
        set option [expr {$side eq "input" ? "-from" : "-to"}]
        set slacks [lmap path [find_timing_paths $option $ports -path_delay $check -group_path_count 1] {
            get_property $path slack
        }]
        if {[llength $slacks] == 0} {
            fail "no $check path at the ${side}s in $label"
        }
        set worst($check,$side) [tcl::mathfunc::min {*}$slacks]
    }
}
puts [format "read_back: %s: %d instances, %d nets, %d ports, parasitics on every driver of a net (%d open outputs)" \
    $label [llength [get_cells *]] [llength [get_nets *]] [llength [get_ports *]] [llength $open]]
puts [format "read_back: %s: clocks %s, worst setup slack %.2f ps, worst hold slack %.2f ps" \
    $label $clocks $worst(max) $worst(min)]
puts [format "read_back: %s: worst setup slack %.2f ps from inputs and %.2f ps to outputs, worst hold slack %.2f ps from inputs and %.2f ps to outputs" \
    $label $worst(max,input) $worst(max,output) $worst(min,input) $worst(min,output)]

# Keep the figures for a comparison between sessions
set figures [lsort [array names worst]]
if {[info exists ::env(READ_SLACKS)]} {
    set channel [open $::env(READ_SLACKS) w]
    foreach name $figures {
        puts $channel [list $name $worst($name)]
    }
    close $channel
}

# Hold each figure to the session under the block's own constraints. Both
# read the same netlist, parasitics and reference pins, so they agree to the
# report's rounding. The limit of 0.5 ps lies far below the 16 ps by which a
# budget counted from the mean as a figure moves at SS, since the early and
# late arrivals at the reference pin lie that far either side of the mean.
if {[info exists ::env(READ_AGAINST)]} {
    set limit 0.5
    set against $::env(READ_AGAINST)
    set channel [open $against]
    set own [read $channel]
    close $channel
    set differences {}
    foreach name $figures {
        if {![dict exists $own $name]} {
            fail "$label: $against has no figure $name"
        }
        set difference [expr {$worst($name) - [dict get $own $name]}]
        set text [string map {max,input "setup from inputs" max,output "setup to outputs" min,input "hold from inputs"
            min,output "hold to outputs" max setup min hold} $name]
        lappend differences [format "%s %.2f against %.2f" $text $worst($name) [dict get $own $name]]
        if {abs($difference) > $limit} {
            fail "$label: $text slack $worst($name) ps differs from [dict get $own $name] ps under the block's constraints"
        }
    }
    puts "read_back: $label: every slack within $limit ps of the block's constraints ([join $differences {, }])"
}
