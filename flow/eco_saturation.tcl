# Symmetric saturation ECO

source [file join [file dirname [info script]] load.tcl]

# Open release 1.1's routed database at SS, with its extracted wires
set start_dir $::env(ECO_START)
read_timing_views {ss}
read_db $start_dir/8_final.odb
read_constraints 1
set_wire_values
set_propagated_clock [all_clocks]
read_spef $start_dir/8_final.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $out/reports $out/final

# Budget of the change on the rnd to out path, in ps, and its depth
set budget 183.0
set margin 47.0
set max_levels 5

# Distance in um beyond which a load on an rnd register's output is buffered
set far_load 20.0

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

# Find each phase's out register bit 0, its reset gate and the rnd register bits
set phases {}
foreach phase {0 1 2 3} {
    set out_name [format {out_data[%d]$_SDFF_PP0_} [expr {12 * $phase}]]
    set out_reg ""
    set rnd_regs {}
    foreach inst [$block getInsts] {
        set name [plain_name $inst]
        if {$name eq $out_name} {
            set out_reg $inst
        } elseif {[regexp "^g_phase\\\[$phase\\\]\\.u_phase_sum\\.rnd_result\\\[(\[0-9\]+)\\\]" $name -> bit]} {
            dict set rnd_regs $bit $inst
        }
    }
    if {$out_reg eq "" || [dict size $rnd_regs] != 12} {
        fail "phase $phase: found [expr {$out_reg ne {}}] out register and [dict size $rnd_regs] rnd registers"
    }

    # The register's D comes from a NOR2 of the reset and rnd bit 0's QN
    set result_low {}
    dict for {bit reg} $rnd_regs {
        dict set result_low $bit [[$reg findITerm QN] getNet]
    }
    set d_net [[$out_reg findITerm D] getNet]
    set reset_gate [[$d_net getFirstOutput] getInst]
    set reset_pin ""
    foreach pin {A B} {
        if {[[$reset_gate findITerm $pin] getNet] eq [dict get $result_low 0]} {
            set reset_pin [$reset_gate findITerm $pin]
        }
    }
    if {![string match NOR2* [[$reset_gate getMaster] getName]] || $reset_pin eq ""} {
        fail "phase $phase: [plain_name $out_reg] is not fed by a NOR2 of rnd bit 0"
    }
    lassign [$out_reg getLocation] x y
    dict set phases $phase [dict create out_reg $out_reg reset_pin $reset_pin result_low $result_low rnd_regs $rnd_regs \
        y [expr {$y / double($dbu)}]]
    puts [format "flow: phase %d: %s at y %.2f um, reset gate %s pin %s" $phase [plain_name $out_reg] \
        [expr {$y / double($dbu)}] [plain_name $reset_gate] [[$reset_pin getMTerm] getName]]
}

# Find the output-stage spare groups and sort them into rows by height
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_output_([0-9]+)_([a-z0-9_]+)$} [$inst getName] -> index kind]} {
        dict set groups $index $kind $inst
    }
}
set centres {}
dict for {index members} $groups {
    set xs {}
    set ys {}
    dict for {kind inst} $members {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    lappend centres [list $index [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]]
}
if {[llength $centres] != 8} {
    fail "found [llength $centres] output spare groups, not 8"
}

# Pair the groups into rows, two at each height, west to east
set rows {}
set by_height [lsort -real -index 2 $centres]
for {set row 0} {$row < 4} {incr row} {
    set pair [lsort -real -index 1 [lrange $by_height [expr {2 * $row}] [expr {2 * $row + 1}]]]
    lappend rows $pair
}

# Give each phase the row of groups at its height, lowest to lowest
set phase_order [lsort -real -index 1 [lmap phase [dict keys $phases] {list $phase [dict get $phases $phase y]}]]
foreach entry $phase_order pair $rows {
    set phase [lindex $entry 0]
    set west_index [lindex $pair 0 0]
    set east_index [lindex $pair 1 0]
    dict set phases $phase west [dict get $groups $west_index]
    dict set phases $phase east [dict get $groups $east_index]
    puts [format "flow: phase %d takes spare groups %s and %s at y %.1f um" $phase $west_index $east_index \
        [lindex $pair 0 2]]
}

# Time the rnd to out path of each phase's bit 0, through the reset gate's
# data pin, which the reset's own path does not cross
proc endpoint_report {label} {
    global phases
    set figures {}
    foreach phase [dict keys $phases] {
        set reset_pin [dict get $phases $phase reset_pin]
        set through [get_pins [[$reset_pin getInst] getName]/[[$reset_pin getMTerm] getName]]
        set path [find_timing_paths -through $through -path_delay max]
        set slack [get_property $path slack]
        set arrival [get_property $path arrival]
        dict set figures $phase [list $slack $arrival]
        puts [format "flow: %s: phase %d bit 0 from rnd, slack %.1f ps, arrival %.1f ps at SS" $label $phase $slack $arrival]
    }
    return $figures
}
set routed_before [endpoint_report "1.1 routed"]
puts [format "flow: worst setup slack of release 1.1 %.1f ps at SS" [worst_slack -max]]
estimate_parasitics -placement
set estimate_before [endpoint_report "1.1 estimated"]

# Connect one spare pin to a net, after clearing dont_touch on both
proc attach {inst pin net} {
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
}

# Put a spare gate's output on a new net
proc drive {inst phase name} {
    global block
    set net [odb::dbNet_create $block eco_clamp_p${phase}_$name]
    attach $inst Y $net
    return $net
}

# Build ~r0 | (r11 & ~|r[10:1]) in its complement for the reset gate, from
# the rnd register's QN outputs. The groups' ties hold inputs low, so an
# AOI22 or OAI22 with one input of each pair low serves as a NAND2, an AO22
# with both inputs of one pair low as an AND2, and an AO22 with each pair
# on one net as an OR2.
set touched {}
set used {}
foreach phase [dict keys $phases] {
    set west [dict get $phases $phase west]
    set east [dict get $phases $phase east]
    set low [dict get $phases $phase result_low]
    set nets {}
    lappend touched {*}[dict values $low]

    # Move far scan loads off the rnd registers' outputs behind the spare
    # buffers. A chain that hops between phases puts tens of um of wire on
    # an output, which would slow the new gates' first level.
    set far {}
    dict for {bit net} $low {
        set driver [$net getFirstOutput]
        lassign [$driver getAvgXY] found driver_x driver_y
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [string match spare_* [[$iterm getInst] getName]]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
            if {$distance > $far_load} {
                lappend far [list $bit $iterm $distance]
            }
        }
    }
    foreach entry [lsort -real -decreasing -index 2 $far] buffer [list [dict get $east buf] [dict get $west buf]] {
        if {$entry eq "" || $buffer eq ""} {
            break
        }
        lassign $entry bit iterm distance
        attach $buffer A [dict get $low $bit]
        set net [drive $buffer $phase far_load$bit]
        $iterm disconnect
        $iterm connect $net
        lappend touched $net
        lappend used $buffer
        puts [format "flow: phase %d: %s moves behind %s, %.1f um from rnd bit %d" $phase \
            [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] [$buffer getName] $distance $bit]
    }
    if {[llength $far] > 2} {
        puts "flow: phase $phase: [expr {[llength $far] - 2}] far loads stay on the rnd registers, for want of buffers"
    }

    # Level 1: OR of bit pairs, as NAND of their complements. Bits 1 to 10
    # are alike here, so the four nearest the east group go there.
    set distance {}
    lassign [[dict get $east tie] getLocation] east_x east_y
    foreach bit {1 2 3 4 5 6 7 8 9 10} {
        lassign [[dict get $phases $phase rnd_regs $bit] getLocation] x y
        lappend distance [list $bit [expr {abs($x - $east_x) + abs($y - $east_y)}]]
    }
    set bits [lmap entry [lsort -integer -index 1 $distance] {lindex $entry 0}]
    set slots [list [dict get $east nand2] A B or_east_a \
        [dict get $east oai22] A1 B1 or_east_b \
        [dict get $west nand2] A B or_west_a \
        [dict get $west oai22] A1 B1 or_west_b \
        [dict get $west aoi22] A1 A2 or_west_c]
    foreach {gate pin_a pin_b name} $slots {first second} $bits {
        attach $gate $pin_a [dict get $low $first]
        attach $gate $pin_b [dict get $low $second]
        dict set nets $name [drive $gate $phase $name]
        lappend used $gate
    }
    puts "flow: phase $phase: bits [lrange $bits 0 3] at the east group, [lrange $bits 4 end] at the west"

    # Level 2: zero flags of each group's pairs, and the west's last pair or a clear bit 11
    foreach side {west east} group [list $west $east] {
        set gate [dict get $group nor2]
        attach $gate A [dict get $nets or_${side}_a]
        attach $gate B [dict get $nets or_${side}_b]
        dict set nets zero_$side [drive $gate $phase zero_$side]
        lappend used $gate
    }
    set gate [dict get $west mux]
    foreach pin {A1 A2} {
        attach $gate $pin [dict get $nets or_west_c]
    }
    foreach pin {B1 B2} {
        attach $gate $pin [dict get $low 11]
    }
    dict set nets miss_top [drive $gate $phase miss_top]
    lappend used $gate

    # Level 3: zero flag of eight bits, and bit 11 set with the last pair clear
    set gate [dict get $east mux]
    attach $gate A1 [dict get $nets zero_west]
    attach $gate A2 [dict get $nets zero_east]
    dict set nets zero_eight [drive $gate $phase zero_eight]
    set gate [dict get $west inv_a]
    attach $gate A [dict get $nets miss_top]
    dict set nets hit_top [drive $gate $phase hit_top]
    set gate [dict get $east inv_a]
    attach $gate A [dict get $low 0]
    dict set nets result0 [drive $gate $phase result0]
    lappend used [dict get $east mux] [dict get $west inv_a] $gate

    # Level 4: the new bit 0, low-true, into the reset gate in place of ~r0
    set gate [dict get $east aoi22]
    attach $gate A1 [dict get $nets zero_eight]
    attach $gate A2 [dict get $nets hit_top]
    attach $gate B1 [dict get $nets result0]
    attach $gate B2 [dict get $nets result0]
    set clamp_low [drive $gate $phase bit0_low]
    lappend used $gate
    set reset_pin [dict get $phases $phase reset_pin]
    $reset_pin disconnect
    $reset_pin connect $clamp_low
    lappend touched {*}[dict values $nets] $clamp_low
}

# Set dont_touch again on every spare cell and tie net of the groups, used or not
set tie_nets {}
dict for {index members} $groups {
    dict for {kind inst} $members {
        if {$kind ne "flop"} {
            $inst setDoNotTouch 1
        }
    }
    set tie_net [[[dict get $members tie] findITerm L] getNet]
    $tie_net setDoNotTouch 1
    lappend tie_nets $tie_net
}
set touched [lsort -unique [concat $touched $tie_nets]]
puts "flow: [llength $used] spare gates used, [llength $touched] nets touched"

# Count the new logic's levels from the reset gate back to a register
proc depth {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match spare_output_* [[$driver getInst] getName]] ||
            [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    set deepest 0
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set deepest [expr {max($deepest, [depth [$iterm getNet]])}]
        }
    }
    return [expr {$deepest + 1}]
}
foreach phase [dict keys $phases] {
    set levels [depth [[dict get $phases $phase reset_pin] getNet]]
    puts "flow: phase $phase: $levels levels of spare gates before the reset gate"
    if {$levels > $max_levels} {
        fail "phase $phase: the change takes $levels levels, more than $max_levels"
    }
}

# Time the reconnected database before routing. The change's cost is the
# growth of the estimated arrival; with 1.1's routed slack it gives the
# expected slack after routing.
estimate_parasitics -placement
set estimate_after [endpoint_report "reconnected, estimated"]
report_checks -path_delay max -through [get_pins -of_objects [get_nets eco_clamp_p*_bit0_low]] -group_path_count 4 \
    -format full_clock_expanded -fields {slew cap input_pins fanout} > $out/reports/eco_reconnected.rpt
set report [open $out/reports/eco_timing.csv w]
puts $report "phase,routed_slack_1_1_ps,estimated_cost_ps,expected_slack_ps"
foreach phase [dict keys $phases] {
    set cost [expr {[lindex [dict get $estimate_after $phase] 1] - [lindex [dict get $estimate_before $phase] 1]}]
    set expected [expr {[lindex [dict get $routed_before $phase] 0] - $cost}]
    puts $report [format "%d,%.1f,%.1f,%.1f" $phase [lindex [dict get $routed_before $phase] 0] $cost $expected]
    puts [format "flow: phase %d: the change costs %.1f ps of %.1f, expected slack %.1f ps" $phase $cost $budget $expected]
    if {$cost > $budget || $expected < $margin} {
        close $report
        fail [format "phase %d: the change costs %.1f ps, leaving %.1f ps of slack" $phase $cost $expected]
    }
}
close $report

# Route the touched nets again from scratch, on the layers of the route stage
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $out/reports/eco.drc.rpt
set markers [detailed_route_num_drvs]
puts "flow: detailed routing of the ECO left $markers violations"
if {$markers > 0} {
    fail "detailed routing of the ECO left $markers violations (see $out/reports/eco.drc.rpt)"
}
check_supplies

# Save the database, DEF and netlist before extraction, which drops the router's patches
save_stage 8_final
write_def $out/final/bwl_fir.def
set physical {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells [lsort -unique $physical] $out/final/bwl_fir.v

# Time the routed change on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/8_final.spef
file copy -force $out/8_final.spef $out/final/bwl_fir.spef
read_spef $out/8_final.spef
set routed_after [endpoint_report "1.2 routed"]
report_checks -path_delay max -through [get_pins -of_objects [get_nets eco_clamp_p*_bit0_low]] \
    -format full_clock_expanded -fields {slew cap input_pins fanout} > $out/reports/eco_routed.rpt
set worst [worst_slack -max]
puts [format "flow: worst setup slack after the ECO %.1f ps at SS" $worst]
foreach phase [dict keys $phases] {
    set slack [lindex [dict get $routed_after $phase] 0]
    if {$slack < $margin} {
        fail [format "phase %d: bit 0 keeps %.1f ps of slack after routing, under %.1f ps" $phase $slack $margin]
    }
}
puts "flow: wrote $out/final/bwl_fir.def, bwl_fir.v and bwl_fir.spef"
