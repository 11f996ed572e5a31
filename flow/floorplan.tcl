# Floorplan

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] bands.tcl]

# Read the netlist
read_physical_views
read_timing_views
read_verilog $::env(FLOW_NETLIST)
link_design bwl_fir
read_constraints 0
set_wire_values
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized area, with each plain flip-flop at the area of the scan
# flip-flop that replaces it after the floorplan
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL)$} [$master getName] -> edge drive flavour] &&
        ![string match sync_* [lindex [split [$inst getName] .] end]]} {
        set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq "fakeram7_64x28"} {
            lappend srams $inst
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $srams] == 0} {
    fail "no fakeram7_64x28 instance in the netlist"
}

# Size the outline. The notched core A holds cells, macros and taps at the
# specification's 53%, and the taps take tap_share of it
# (a 0.108 um tap every tap_distance um in each row, and an end cap at each
# end of a row about 100 um long). The core fills the 1.5:1 outline, whose
# notch is 0.3 x 0.4 = 12% of it:
#   A = (S + M) / (0.53 - tap_share)
#   W = sqrt(1.5 * A / 0.88), H = W / 1.5
set utilization 0.53
set tap_distance 25.0
set tap_share [expr {0.108 / $tap_distance + 2 * 0.108 / 100.0}]
set core_target [expr {($cell_area + $macro_area) / ($utilization - $tap_share)}]
if {[info exists ::env(FLOW_DIE_WIDTH)] && $::env(FLOW_DIE_WIDTH) ne ""} {
    set die_width $::env(FLOW_DIE_WIDTH)
} else {
    set die_width [expr {sqrt(1.5 * $core_target / 0.88)}]
}
set die_width [expr {round($die_width / 0.054) * 0.054}]
set die_height [expr {round($die_width / 1.5 / 0.27) * 0.27}]
puts [format "flow: cells with scan flip-flops %.1f um2, macros %.1f um2, notched core target %.1f um2" \
    $cell_area $macro_area $core_target]
puts [format "flow: outline %.3f x %.3f um" $die_width $die_height]

# Make rows over the whole outline
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
set bands [floorplan_bands]
lassign [dict get $bands notch] notch_lx notch_ly notch_ux notch_uy

# Cut the rows back from the notch. One more row below it stays empty, because
# that row's upper rail would lie half inside the notch's routing keep-out.
set guard_y [expr {round(($notch_ly - 0.27) * $dbu)}]
set notch_x [expr {round($notch_lx * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $guard_y || [$box xMax] <= $notch_x} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set sites [expr {($notch_x - [$box xMin]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL \
        $sites [$site getWidth]
}

# Keep placement and every metal out of the notch
odb::dbBlockage_create $block $notch_x $guard_y \
    [expr {round($notch_ux * $dbu)}] [expr {round($notch_uy * $dbu)}]
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer \
            [expr {round($notch_lx * $dbu)}] [expr {round($notch_ly * $dbu)}] \
            [expr {round($notch_ux * $dbu)}] [expr {round($notch_uy * $dbu)}]
    }
}

# Place the SRAMs flush south, bank b under the array columns of taps 2b and
# 2b+1. Their pins are all on the left edge on M4, so a bank west of the array's
# middle is mirrored (MY) to face east; both then face the bus logic between
# them and keep the pins on their own horizontal layer.
lassign [dict get $bands array_x] west_x east_x
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set bank_count [llength $srams]
set bank_pitch [expr {($east_x - $west_x) / $bank_count}]
set middle_x [expr {($west_x + $east_x) / 2.0}]
set bank 0
foreach sram $srams {
    set master [$sram getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set centre [expr {$west_x + ($bank + 0.5) * $bank_pitch}]
    set orient [expr {$centre < $middle_x - 0.1 ? "MY" : "R0"}]
    set x [expr {round(($centre - $width / 2.0) / 0.054) * 0.054}]
    place_macro -macro_name [$sram getName] -location [list $x 0] -orientation $orient
    $sram setPlacementStatus FIRM
    puts "flow: bank $bank [$sram getName] at $x 0 $orient"
    incr bank
}

# Insert taps, which also cut the rows around the SRAMs
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -distance $tap_distance -halo_width_x $sram_halo -halo_width_y $sram_halo

# Keep signals on M1 to M7
set_routing_layers -signal M2-M7 -clock M2-M7

# Place a list of ports along one edge, alternating two layers
proc place_edge_pins {ports edge layers from to} {
    global die_width die_height
    set count [llength $ports]
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west { set location [list 0 $along] }
            east { set location [list $die_width $along] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc port_names {pattern} {
    lmap port [get_ports $pattern] { get_full_name $port }
}

proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Place the ADC word on the west edge, spread over the array rows
set south_y [lindex [dict get $bands south] 3]
set adc_data [bus_bits adc_data 40]
set adc_ports [concat [lrange $adc_data 0 19] adc_valid adc_marker [lrange $adc_data 20 39]]
place_edge_pins $adc_ports west {M4 M6} $south_y $die_height

# Place the filtered word on the east edge below the notch
set out_data [bus_bits out_data 48]
set out_ports [concat [lrange $out_data 0 23] out_valid out_marker [lrange $out_data 24 47]]
place_edge_pins $out_ports east {M4 M6} $south_y $notch_ly

# Place the sample clock under the middle of the array
place_pin -pin_name clk -layer M7 -location [list $middle_x 0] -force_to_die_boundary

# Place the bus port and resets on both sides of it
set south_pitch 0.384
set west_list [concat [lreverse [bus_bits hwdata 32]] [lreverse [bus_bits haddr 12]] \
    [lreverse [bus_bits htrans 2]] [lreverse [bus_bits hsize 3]] \
    hwrite hsel hready hresetn scan_in\[7\] hclk]
set east_list [concat rst_n test_mode scan_en scan_out\[7\] hreadyout hresp [bus_bits hrdata 32]]
if {![info exists ::env(FLOW_PIN_WIDTH)] || $::env(FLOW_PIN_WIDTH) eq ""} {
    set west_end [expr {$middle_x - 1.0}]
    place_edge_pins $west_list south {M5 M7} \
        [expr {$west_end - [llength $west_list] * $south_pitch}] $west_end
    set east_start [expr {$middle_x + 1.0}]
    place_edge_pins $east_list south {M5 M7} \
        $east_start [expr {$east_start + [llength $east_list] * $south_pitch}]

    # Place each sample-clock chain's ends under its own strip of the core
    set strip [expr {$die_width / 7.0}]
    for {set chain 0} {$chain < 7} {incr chain} {
        set x [expr {($chain + 0.5) * $strip + 0.192}]
        place_pin -pin_name scan_in\[$chain\] -layer M5 -location [list [expr {$x - 0.48}] 0] \
            -force_to_die_boundary
        place_pin -pin_name scan_out\[$chain\] -layer M5 -location [list [expr {$x + 0.48}] 0] \
            -force_to_die_boundary
    }
} else {
    # Lay the south pins out as on an outline FLOW_PIN_WIDTH wide, then
    # scale their distances from the clock pin to this outline. The scan pins
    # follow the width and the bus pins their pitch, so two of them can come
    # within a track of each other; each pin therefore takes the first track
    # of its layer past the pin before it, which keeps that outline's order.
    set pin_width $::env(FLOW_PIN_WIDTH)
    set pin_scale [expr {$die_width / $pin_width}]
    set reference_middle [expr {([snap_down [expr {$west_share * $pin_width}] 0.054 0.0] + \
        [snap_down [expr {(1.0 - $east_share) * $pin_width}] 0.054 0.0]) / 2.0}]
    puts [format "flow: south pins in the order of a %.3f um outline, scaled by %.4f about the clock pin" \
        $pin_width $pin_scale]
    set south {}
    set west_start [expr {$reference_middle - 1.0 - [llength $west_list] * $south_pitch}]
    set east_start [expr {$reference_middle + 1.0}]
    foreach {ports start} [list $west_list $west_start $east_list $east_start] {
        set index 0
        foreach port $ports {
            lappend south [list $port [lindex {M5 M7} [expr {$index % 2}]] \
                [expr {$start + ($index + 0.5) * $south_pitch}]]
            incr index
        }
    }
    for {set chain 0} {$chain < 7} {incr chain} {
        set x [expr {($chain + 0.5) * $pin_width / 7.0 + 0.192}]
        lappend south [list scan_in\[$chain\] M5 [expr {$x - 0.48}]] [list scan_out\[$chain\] M5 [expr {$x + 0.48}]]
    }
    set previous -1
    foreach pin [lsort -real -index 2 $south] {
        lassign $pin port layer x
        set wanted [expr {round(($middle_x + ($x - $reference_middle) * $pin_scale) * $dbu)}]
        set chosen ""
        foreach track [[$block findTrackGrid [$tech findLayer $layer]] getGridX] {
            if {$track <= $previous} {
                continue
            }
            if {$chosen eq "" || abs($track - $wanted) < abs($chosen - $wanted)} {
                set chosen $track
            } elseif {$track > $wanted} {
                break
            }
        }
        place_pin -pin_name $port -layer $layer -location [list [expr {$chosen / double($dbu)}] 0] \
            -force_to_die_boundary
        set previous $chosen
    }
}

# Check that every port got a place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
            set placed 1
        }
    }
    if {!$placed} {
        fail "port [$bterm getName] has no pin"
    }
}

report_design_area
save_stage 1_floorplan
