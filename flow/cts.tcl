# Clock trees

source [file join [file dirname [info script]] load.tcl]
load_stage 5_place 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Price clock wires on M5, where the trunks run, rather than at the
# platform's average of all layers
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the bus clock before the tree is built. The
# tree builder would give them a tree of their own that arrives well before
# the registers, and they join the register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
        lappend srams $inst
        [$inst findITerm clk] disconnect
    }
}

# Keep the trunks on M5 to M7, with double width and spacing
set_routing_layers -signal M2-M7 -clock M5-M7
create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}

# Build both trees from their pins. Skew stays under 25 ps, so the port
# registers lie within the specification's 30 ps of the mean arrival.
set clock_buffers [lmap drive {2 3 4 6f 8 12 12f 16f 24} { string cat BUFx $drive _ASAP7_75t_L }]
clock_tree_synthesis -max_skew 25 -apply_ndr none -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set trunk 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && ![regexp {^(BUF|HB|CKINV|INV|ICG)} [[$inst getMaster] getName]]} {
            set trunk 0
            break
        }
    }
    if {$trunk} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# Hang each SRAM clock pin on the bus clock's register tree, through a buffer
# of its own beside the pin. The buffer takes its input where the nearest
# register leaf buffer does, so the SRAM is clocked at the level of the
# registers, and the leaf keeps its load.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc register_leaves {clock_net} {
    set leaves {}
    set pending [list $clock_net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set feeds_registers 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                set feeds_registers 1
            }
        }
        if {$feeds_registers && [driver_of $net] ne ""} {
            lappend leaves $net
        }
    }
    return $leaves
}

set leaves [register_leaves [[$block findBTerm hclk] getNet]]
if {[llength $leaves] == 0} {
    fail "the bus clock tree has no register leaf"
}
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach sram $srams {
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance -1
    foreach net $leaves {
        lassign [[driver_of $net] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf_buffer [driver_of $best]
    set feed [[$leaf_buffer findITerm A] getNet]
    set name "[string map {. _ \\ "" [ _ ] _} [$sram getName]]_clock"
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set sram_net [odb::dbNet_create $block $name]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    set side [expr {[$sram getOrient] eq "MY" ? 1 : -1}]
    $buffer setLocation [expr {$pin_x + $side * round(1.0 * $dbu)}] $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "flow: %s clock from %s, beside %s" [$sram getName] [$feed getName] [$leaf_buffer getName]]
}
connect_supplies
detailed_placement

# Time the ports against the built tree, as the constraints ask
read_constraints 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup at SS, then hold at both corners with a margin for the
# chip's flat timing
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
save_stage 6_cts
