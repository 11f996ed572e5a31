# Read back a timing model in a wrapper

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] port_timing.tcl]
set liberty $::env(READ_LIBERTY)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set table_dir $::env(VIEW_TABLE_DIR)
set view_cell [expr {[info exists ::env(VIEW_CELL)] ? $::env(VIEW_CELL) : "bwl_fir"}]
set name ${view_cell}_${mode}_$corner
file mkdir $table_dir

# Read the technology, the block's abstract and its model
read_lef $::env(READ_TECH)
read_lef $::env(READ_LEF)
read_liberty $liberty
set cell [get_lib_cells */$view_cell]
if {[llength $cell] != 1} {
    fail "$liberty has no cell $view_cell"
}
set library [lindex [split [get_full_name $cell] /] 0]
if {$library ne $name} {
    fail "$liberty holds library $library, not $name"
}

# Hold the model's pins to the abstract's
set lib_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]]
set master [[ord::get_db] findMaster $view_cell]
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend lef_pins [$mterm getName]
    }
}
set lef_pins [lsort $lef_pins]
if {$lib_pins ne $lef_pins} {
    set only_lib [lmap pin $lib_pins { expr {$pin in $lef_pins ? [continue] : $pin} }]
    set only_lef [lmap pin $lef_pins { expr {$pin in $lib_pins ? [continue] : $pin} }]
    fail "pins differ between $liberty and the abstract: model only {$only_lib}, abstract only {$only_lef}"
}

# Write a wrapper with one port for each of the block's ports and buses
set widths [dict create]
set directions [dict create]
foreach pin [get_lib_pins -of_objects $cell] {
    set pin_name [get_name $pin]
    set bit -1
    regexp {^(.*)\[([0-9]+)\]$} $pin_name -> pin_name bit
    set width [expr {[dict exists $widths $pin_name] ? [dict get $widths $pin_name] : 0}]
    dict set widths $pin_name [expr {max($bit + 1, $width)}]
    dict set directions $pin_name [get_property $pin direction]
}
set wrapper $table_dir/${name}_wrapper.v
set channel [open $wrapper w]
puts $channel "module bwl_fir_top ([join [dict keys $widths] {, }]);"
dict for {port width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $channel "  [dict get $directions $port] $range$port;"
}
set connections [lmap port [dict keys $widths] { format ".%s(%s)" $port $port }]
puts $channel "  $view_cell u_fir ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design bwl_fir_top

# Count what was read
set counts [dict create]
foreach pin [get_lib_pins -of_objects $cell] {
    set kind [expr {[get_property $pin is_clock] ? "clock" : [get_property $pin direction]}]
    dict incr counts $kind
}
set roles [dict create]
foreach arc_set [sta::LibertyCell_timing_arc_sets $cell] {
    dict incr roles [sta::TimingArcSet_role $arc_set]
}
set role_text [join [lmap {role count} $roles { format "%d %s" $count $role }] {, }]
set pin_text [join [lmap {kind count} $counts { format "%d %s" $count $kind }] {, }]
set channel [open $liberty]
set head [read $channel 4000]
close $channel
if {![regexp {nom_voltage : ([0-9.]+);} $head -> voltage] || ![regexp {nom_temperature : ([-0-9.]+);} $head -> temperature]} {
    fail "$liberty names no operating voltage and temperature"
}
puts [format "read_back: %s: library %s at %.2f V and %.0f C, cell %s, %d pins as in the abstract (%s)" \
    $name $library $voltage $temperature $view_cell [llength $lib_pins] $pin_text]
puts "read_back: $name: [llength [sta::LibertyCell_timing_arc_sets $cell]] arc sets: $role_text"

# Time the ports as the top sees them, for the functional mode, with the
# output load of the block's own constraints, first as the model stands and
# then with their on-chip variation. The clock periods do not enter the
# figures.
if {$mode eq "func"} {
    create_clock -name clk -period 1000 [get_ports clk]
    create_clock -name hclk -period 1000 [get_ports hclk]
    set_propagated_clock [all_clocks]
    set channel [open $::env(READ_SDC)]
    set lines [split [read $channel] \n]
    close $channel
    foreach line [lsearch -all -inline -glob $lines {set_load *}] {
        eval $line
    }
    write_port_timing $table_dir/ports_model_nominal_$corner.csv $corner

    foreach line [lsearch -all -inline -glob $lines {set_timing_derate *}] {
        if {![string match *get_lib_cells* $line]} {
            eval $line
            puts "port timing: $line"
        }
    }
    write_port_timing $table_dir/ports_model_$corner.csv $corner
}
