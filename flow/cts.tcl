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
set flavour [expr {[info exists ::env(FLOW_CLOCK_FLAVOUR)] && $::env(FLOW_CLOCK_FLAVOUR) ne "" ? $::env(FLOW_CLOCK_FLAVOUR) : "L"}]
set clock_buffers [lmap drive {2 3 4 6f 8 12 12f 16f 24} { string cat BUFx $drive _ASAP7_75t_$flavour }]
set tree_options [expr {[info exists ::env(FLOW_CTS_OPTIONS)] ? $::env(FLOW_CTS_OPTIONS) : {}}]
clock_tree_synthesis -max_skew 25 -apply_ndr none -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_$flavour {*}$tree_options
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

# Hang each SRAM clock pin on the bus clock tree through a buffer of its own
# beside the pin, fed from the net that clocks its bank's shadow gate. The
# tree builder clocks that gate ahead of the registers, so the SRAM samples
# its inputs early, which eases its 50 ps of hold, while the 4 ns bus period
# leaves its read path room.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$flavour]
foreach sram $srams {
    set gate_name [string map {u_sram.u_ram u_shadow_gate.u_icg} [$sram getName]]
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        fail "no shadow gate $gate_name beside [$sram getName]"
    }
    set feed [[$gate findITerm CLK] getNet]
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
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
    puts "flow: [$sram getName] clock from [$feed getName], the net of $gate_name"
}
connect_supplies
detailed_placement

# Time the ports against the built tree, as the constraints ask
read_constraints 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Order the scan chains by the clock arrivals that the tree gives
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

# Repair setup at SS to the specification's margin and some room for
# routing (FLOW_CTS_MARGIN), then hold at both corners with a margin for the
# chip's flat timing
repair_timing -setup -setup_margin $::env(FLOW_CTS_MARGIN)
repair_timing -hold -hold_margin 10

# Repair the slew of the hold buffers' wires
repair_design
detailed_placement
check_placement -verbose
save_stage 6_cts
