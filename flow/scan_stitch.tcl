# Scan chain stitching

# Chains 0 to 6 take the sample clock's scan flip-flops in seven strips of
# equal count from west to east, and chain 7 takes the bus clock's. Each strip
# chain runs north along its west half and back south along its east half, so
# both of its ports sit on the south edge under the strip.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc inst_x {inst} {
    lindex [$inst getLocation] 0
}

proc inst_y {inst} {
    lindex [$inst getLocation] 1
}

proc is_scan_flop {inst} {
    regexp {^SDF[HL]x[1-4]_ASAP7_75t_} [[$inst getMaster] getName]
}

# Sort the scan flip-flops by clock
set sample_flops {}
set bus_flops {}
foreach cell [all_registers -clock clk -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[is_scan_flop $inst]} {
        lappend sample_flops $inst
    }
}
foreach cell [all_registers -clock hclk -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[is_scan_flop $inst]} {
        lappend bus_flops $inst
    }
}
set scan_total 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_total
    }
}
if {$scan_total != [llength $sample_flops] + [llength $bus_flops]} {
    fail "$scan_total scan flip-flops, but [llength $sample_flops] on clk and [llength $bus_flops] on hclk"
}

# Order one strip: north along the west half, south along the east half
proc strip_order {flops} {
    set by_x [lsort -integer -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $flops]
    set half [expr {[llength $by_x] / 2}]
    set west [lrange $by_x 0 [expr {$half - 1}]]
    set east [lrange $by_x $half end]
    set north [lsort -command {apply {{a b} {expr {[inst_y $a] - [inst_y $b]}}}} $west]
    set south [lsort -command {apply {{a b} {expr {[inst_y $b] - [inst_y $a]}}}} $east]
    concat $north $south
}

# Split the sample-clock flip-flops into seven strips of equal count
set by_x [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $sample_flops]
set count [llength $by_x]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$chain * $count / 7}]
    set last [expr {($chain + 1) * $count / 7 - 1}]
    lappend chains [strip_order [lrange $by_x $first $last]]
}

# Order the bus-clock chain by nearest neighbour from its scan input
set pin_box [[lindex [[$block findBTerm {scan_in[7]}] getBPins] 0] getBBox]
set here_x [$pin_box xCenter]
set here_y [$pin_box yCenter]
set left $bus_flops
set bus_chain {}
while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach inst $left {
        set distance [expr {abs([inst_x $inst] - $here_x) + abs([inst_y $inst] - $here_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    set inst [lindex $left $best]
    lappend bus_chain $inst
    set here_x [inst_x $inst]
    set here_y [inst_y $inst]
    set left [lreplace $left $best $best]
}
lappend chains $bus_chain

# Find the cell that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

# Wire each chain from its scan input, through QN to SI, to its scan output.
# Synthesis left a port buffer on each scan output, tied low; it now takes the
# last QN, so the port load stays off that functional net.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set chain 0
foreach flops $chains {
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_$chain"]
        $in_term connect $in_net
    }
    set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm Y] connect $previous
    set pin_box [[lindex [$in_term getBPins] 0] getBBox]
    $in_buffer setLocation [$pin_box xCenter] [expr {round(1.0 * $dbu)}]
    $in_buffer setPlacementStatus PLACED
    foreach inst $flops {
        if {[string match sync_* [lindex [split [$inst getName] .] end]]} {
            fail "chain $chain holds the synchronizer stage [$inst getName]"
        }
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
            [$inst findITerm QN] connect $previous
        }
    }

    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_term getNet]
    set driver [net_driver $out_net]
    set port_buffer [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if {$port_buffer ne "NULL" && [$port_buffer findITerm A] ne "NULL"} {
        [$port_buffer findITerm A] disconnect
    } else {
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        set port_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$port_buffer findITerm Y] connect $out_net
        set last [lindex $flops end]
        $port_buffer setLocation [inst_x $last] [inst_y $last]
        $port_buffer setPlacementStatus PLACED
    }
    [$port_buffer findITerm A] connect $previous

    puts "flow: chain $chain has [llength $flops] flip-flops"
    incr chain
}

# Drop the tie that held the scan inputs
set tie_net [$block findNet scan_tie_low]
if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is still tied after stitching"
        }
    }
    odb::dbInst_destroy [$block findInst scan_tie]
    odb::dbNet_destroy $tie_net
}

# Give scan_en its own tree: a root buffer at the pin and one leaf buffer for
# each patch of up to 32 enable pins. Global placement has already buffered
# the net for load, so those buffers go first, and every enable pin hangs on
# the port net again.
set enable_net [[$block findBTerm scan_en] getNet]
set flattened 0
set changed 1
while {$changed} {
    set changed 0
    foreach iterm [$enable_net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![regexp {^(BUF|HB)} $master]} {
            continue
        }
        set branch [[$inst findITerm Y] getNet]
        foreach load [$branch getITerms] {
            if {[[$load getMTerm] getIoType] eq "INPUT"} {
                $load disconnect
                $load connect $enable_net
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $branch
        incr flattened
        set changed 1
        break
    }
}
set loads {}
foreach iterm [$enable_net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
    }
    if {[[$iterm getMTerm] getName] ne "SE"} {
        fail "scan_en reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName]), not a scan or gate enable"
    }
    lappend loads $iterm
}
# Put one buffer in front of each patch of pins, with at most size pins on
# it, and return the buffers' inputs
proc buffer_patches {pins patch size master prefix} {
    global block dbu db
    set patches {}
    foreach iterm $pins {
        set inst [$iterm getInst]
        set key [list [expr {int([inst_x $inst] / ($patch * $dbu))}] [expr {int([inst_y $inst] / ($patch * $dbu))}]]
        dict lappend patches $key $iterm
    }
    set inputs {}
    set index 0
    dict for {key iterms} $patches {
        for {set start 0} {$start < [llength $iterms]} {incr start $size} {
            set group [lrange $iterms $start [expr {$start + $size - 1}]]
            set buffer [odb::dbInst_create $block [$db findMaster $master] "${prefix}_$index"]
            set net [odb::dbNet_create $block "${prefix}_net_$index"]
            [$buffer findITerm Y] connect $net
            set sum_x 0
            set sum_y 0
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $net
                set sum_x [expr {$sum_x + [inst_x [$iterm getInst]]}]
                set sum_y [expr {$sum_y + [inst_y [$iterm getInst]]}]
            }
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            lappend inputs [$buffer findITerm A]
            incr index
        }
    }
    return $inputs
}

# Build the tree: leaves over 10 um patches, branches over 30 um patches, and
# the root beside the pin
set leaves [buffer_patches $loads 10.0 32 BUFx4_ASAP7_75t_L scan_enable_leaf]
set branches [buffer_patches $leaves 30.0 12 BUFx8_ASAP7_75t_L scan_enable_branch]
set trunk [odb::dbNet_create $block scan_enable_trunk]
foreach iterm $branches {
    $iterm connect $trunk
}
set root [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] scan_enable_root]
[$root findITerm A] connect $enable_net
[$root findITerm Y] connect $trunk
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
$root setLocation [$pin_box xCenter] [expr {round(6.5 * $dbu)}]
$root setPlacementStatus PLACED
connect_supplies
puts "flow: scan_en drives [llength $loads] pins through [llength $leaves] leaf and [llength $branches] branch buffers,\
    $flattened placement buffers taken out"
