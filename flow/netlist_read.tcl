# Read back the netlist with its parasitics and one mode's constraints

source [file join [file dirname [info script]] load.tcl]
set netlist $::env(READ_NETLIST)
set spef $::env(READ_SPEF)
set corner $::env(VIEW_CORNER)
set label "netlist [file tail $netlist] with [file tail $::env(FLOW_SDC)] at [string toupper $corner]"

# Read the netlist at one corner with its extracted wires
read_physical_views
read_timing_views [list $corner]
read_verilog $netlist
link_design bwl_fir
read_spef $spef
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

# Time it with the built tree, as the block was closed
read_constraints 1
set_propagated_clock [all_clocks]
check_constraints
set clocks [join [lmap clock [all_clocks] { format "%s %.0f ps" [get_name $clock] [get_property $clock period] }] {, }]
foreach check {max min} {
    sta::with_output_to_variable text [list report_worst_slack -$check -digits 2]
    if {![regexp {worst slack \S+ ([-0-9.]+)} $text -> worst($check)]} {
        fail "no worst $check slack in $label"
    }
}
puts [format "read_back: %s: %d instances, %d nets, %d ports, parasitics on every driver of a net (%d open outputs)" \
    $label [llength [get_cells *]] [llength [get_nets *]] [llength [get_ports *]] [llength $open]]
puts [format "read_back: %s: clocks %s, worst setup slack %.2f ps, worst hold slack %.2f ps" \
    $label $clocks $worst(max) $worst(min)]
