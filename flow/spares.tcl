# Spare cells

# Each group holds the gates that a metal-only change most often needs, with
# one tie cell that holds all their inputs low. Their outputs stay open. The
# spare flip-flop takes its clock from the nearest clock gate whose enable is
# rarely on, so it is a timed register that costs almost no clock power: a
# bank's active-coefficient gate (a switch or a reset), or in the bus unit the
# gate of the CTRL register.
set spare_kinds {
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    inv_a INVx2_ASAP7_75t_R
    inv_b INVx2_ASAP7_75t_R
    aoi22 AOI22xp5_ASAP7_75t_R
    oai22 OAI22xp5_ASAP7_75t_R
    mux AO22x1_ASAP7_75t_R
    buf BUFx4_ASAP7_75t_R
    flop DFFHQNx1_ASAP7_75t_R
}

# Find the gated clock for a spare flip-flop at a point
proc spare_clock {name x y} {
    global block dbu
    set pattern [expr {[string match spare_bus_* $name] ? {^u_ahb\.u_ctrl_gate\.u_icg$} :
        {^g_bank\[[0-9]+\]\.u_bank\.u_active_gate\.u_icg$}}]
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![regexp $pattern [string map {\\ ""} [$inst getName]]]} {
            continue
        }
        lassign [$inst getLocation] gate_x gate_y
        set distance [expr {abs($gate_x / double($dbu) - $x) + abs($gate_y / double($dbu) - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        fail "no clock gate matches $pattern for $name"
    }
    return [[$best findITerm GCLK] getNet]
}

# Put one group around a point, in a row of cells from west to east
proc place_spare_group {name x y} {
    global block dbu db spare_kinds spare_insts spare_nets
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]
    foreach {kind master_name} $spare_kinds {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$kind]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                $iterm connect $tie_net
            }
        }
        if {$kind eq "flop"} {
            [$inst findITerm CLK] connect [spare_clock $name $x $y]
        }
        lappend cells $inst
    }
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set left [expr {round($x * $dbu) - $width / 2}]
    foreach inst $cells {
        $inst setLocation $left [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]
        lappend spare_insts $inst
    }
    lappend spare_nets $tie_net
}

# Spread groups on a grid of columns by rows over the boxes
proc spread_spares {region boxes columns rows} {
    set index 0
    foreach box $boxes {
        lassign $box lx ly ux uy
        for {set row 0} {$row < $rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                set x [expr {$lx + ($column + 0.5) * ($ux - $lx) / $columns}]
                set y [expr {$ly + ($row + 0.5) * ($uy - $ly) / $rows}]
                place_spare_group [format "spare_%s_%02d" $region $index] $x $y
                incr index
            }
        }
    }
    puts "flow: $index spare groups in the $region"
}

# Find the box of the registers whose names match a pattern
proc register_box {pattern} {
    global block dbu
    set box {}
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] ||
            ![regexp $pattern [string map {\\ ""} [$inst getName]]]} {
            continue
        }
        set bbox [$inst getBBox]
        set edges [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] {
            expr {$value / double($dbu)}
        }]
        if {$box eq {}} {
            set box $edges
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] \
                [expr {min([lindex $box 1], [lindex $edges 1])}] \
                [expr {max([lindex $box 2], [lindex $edges 2])}] \
                [expr {max([lindex $box 3], [lindex $edges 3])}]]
        }
    }
    if {$box eq {}} {
        fail "no register matches $pattern for the spare cells"
    }
    return $box
}

set spare_insts {}
set spare_nets {}

# Spread six groups along the middle of each phase row of the array, and of
# each part of a row that runs beside the notch
foreach phase {0 1 2 3} {
    set index 0
    foreach box [dict get $bands phase$phase] {
        spread_spares "phase${phase}_$index" [list $box] 6 1
        incr index
    }
}

# Add more groups over the output stage, in the east column at the height of
# its registers, and over the bus unit, where later changes to the ports and
# registers are most likely
lassign [register_box {(^|\.)(rnd|out)_[^.]*$}] output_lx output_ly output_ux output_uy
lassign [dict get $bands east] east_lx east_ly east_ux east_uy
spread_spares output [list [list $east_lx [expr {$output_ly + 1.5}] $east_ux [expr {$output_uy - 1.5}]]] 2 4

# Keep the bus unit's groups inside the south band, because timing can pull a
# synchronizer stage of the bus unit up toward the array
lassign [register_box {^u_ahb\.}] bus_lx bus_ly bus_ux bus_uy
lassign [dict get $bands south] south_lx south_ly south_ux south_uy
set bus_box [list [expr {max($bus_lx, $south_lx)}] [expr {max($bus_ly, $south_ly)}] \
    [expr {min($bus_ux, $south_ux)}] [expr {min($bus_uy, $south_uy)}]]
spread_spares bus [list $bus_box] 4 2

# Keep the spares and their ties out of every repair. The flip-flops stay
# free, because the tree builder stops on a sink under dont_touch, and no
# repair sizes a flip-flop.
foreach inst $spare_insts {
    if {![string match *_flop [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
foreach net $spare_nets {
    set_dont_touch [get_nets [$net getName]]
}
puts "flow: [llength $spare_insts] spare cells, [llength $spare_nets] of them ties"
connect_supplies
