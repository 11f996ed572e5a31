# Placement

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] bands.tcl]
load_stage 3_scan 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bands [floorplan_bands]

# Put a buffer at every port, so no port meets logic directly. The placer
# leaves out ports under case analysis, which get one here; scan_en gets the
# root of its own tree at stitching, and the clocks a tree.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set db [ord::get_db]
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    set net [[$block findBTerm $name] getNet]
    if {$name in {clk hclk scan_en} || $net eq "NULL"} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {
        expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? $iterm : [continue]}
    }]
    if {[llength $loads] == 0 ||
        [llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] ${name}_port_buffer]
    set buffered [odb::dbNet_create $block ${name}_buffered]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    puts "flow: buffered port $name"
}
connect_supplies

# Seed the named registers on a grid over their boxes. Regions would fence
# every other cell out of them, so the registers are only placed at the start
# and global placement then moves them and all the logic freely.
proc guide {name boxes insts} {
    global block dbu
    if {[llength $insts] == 0} {
        fail "guide $name matches no register"
    }
    set area 0.0
    foreach box $boxes {
        lassign $box lx ly ux uy
        set area [expr {$area + ($ux - $lx) * ($uy - $ly)}]
    }
    set placed 0
    set index 0
    foreach box $boxes {
        lassign $box lx ly ux uy
        set width [expr {$ux - $lx}]
        set height [expr {$uy - $ly}]
        set count [expr {$box eq [lindex $boxes end] ? [llength $insts] - $placed :
            round([llength $insts] * $width * $height / $area)}]
        if {$count <= 0} {
            continue
        }
        set columns [expr {max(1, int(ceil(sqrt($count * $width / $height))))}]
        set rows [expr {int(ceil($count / double($columns)))}]
        foreach inst [lrange $insts $placed [expr {$placed + $count - 1}]] {
            set x [expr {$lx + ($index % $columns + 0.5) * $width / $columns}]
            set y [expr {$ly + ($index / $columns + 0.5) * $height / $rows}]
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            incr index
        }
        set index 0
        incr placed $count
    }
    puts "flow: guide $name seeds [llength $insts] registers"
}

# Sort the registers by stage, phase and tap from their names, read without
# the escapes that the database keeps before brackets
proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

set taps 0
foreach inst [$block getInsts] {
    if {[regexp {g_tap\[([0-9]+)\]} [plain_name $inst] -> tap]} {
        set taps [expr {max($taps, $tap + 1)}]
    }
}
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^SDF|^DFF} [[$inst getMaster] getName]]} {
        continue
    }
    set name [plain_name $inst]
    set leaf [lindex [split $name .] end]
    if {[regexp {^u_align\.} $name] || [regexp {^in_} $leaf]} {
        dict lappend groups west $inst
    } elseif {[regexp {^pre_sum\[([0-9]+)\]} $leaf -> bit]} {
        set element [expr {$bit / 11}]
        dict lappend groups "column_[expr {$element / $taps}]_[expr {$element % $taps}]" $inst
    } elseif {[regexp {g_phase\[([0-9]+)\]\.g_tap\[([0-9]+)\]} $name -> phase tap]} {
        dict lappend groups "column_${phase}_${tap}" $inst
    } elseif {[regexp {^(cpa|rnd|out)_} $leaf]} {
        dict lappend groups east $inst
    } elseif {[regexp {g_bank\[([0-9]+)\].*coef_active\[([0-9]+)\]} $name -> bank bit]} {
        dict lappend groups "coefficient_[expr {2 * $bank + $bit / 21}]" $inst
    } elseif {[regexp {g_bank\[([0-9]+)\].*coef_shadow} $name -> bank]} {
        dict lappend groups "shadow_$bank" $inst
    } elseif {[regexp {^u_ahb\.} $name]} {
        dict lappend groups bus $inst
    }
}

# Hold the input and history registers in the west band
guide west_band [list [dict get $bands west]] [dict get $groups west]

# Hold cpa, rnd and out in the east column below the notch
guide east_column [list [dict get $bands east]] [dict get $groups east]

# Hold each multiplier's pre and pp registers in its column of its phase row
for {set phase 0} {$phase < 4} {incr phase} {
    for {set tap 0} {$tap < $taps} {incr tap} {
        set boxes {}
        foreach box [dict get $bands phase$phase] {
            lassign $box lx ly ux uy
            set step [expr {($ux - $lx) / $taps}]
            lappend boxes [list [expr {$lx + $tap * $step}] $ly [expr {$lx + ($tap + 1) * $step}] $uy]
        }
        guide "column_${phase}_${tap}" $boxes [dict get $groups "column_${phase}_${tap}"]
    }
}

# Hold each active coefficient at the middle of the four rows, in line with
# the mean column of its tap in the long and the short rows
lassign [dict get $bands array_x] west_x east_x notch_x
set middle_y [lindex [lindex [dict get $bands phase1] end] 3]
set step [expr {($notch_x - $west_x) / $taps}]
for {set tap 0} {$tap < $taps} {incr tap} {
    set centre [expr {$west_x + ($tap + 0.5) * (($east_x - $west_x) + ($notch_x - $west_x)) / 2.0 / $taps}]
    set box [list [expr {$centre - $step / 2}] [expr {$middle_y - 2.16}] \
        [expr {$centre + $step / 2}] [expr {$middle_y + 2.16}]]
    guide "coefficient_$tap" [list $box] [dict get $groups "coefficient_$tap"]
}

# Hold the bus unit in the south band around the middle, and each bank's
# shadow registers over its own SRAM
lassign [dict get $bands south] south_lx south_ly south_ux south_uy
set bank_count [llength [lsearch -all -inline [dict keys $groups] shadow_*]]
set bank_pitch [expr {($east_x - $west_x) / $bank_count}]
set middle_x [expr {($west_x + $east_x) / 2.0}]
guide bus [list [list [expr {$middle_x - $bank_pitch}] $south_ly [expr {$middle_x + $bank_pitch}] $south_uy]] \
    [dict get $groups bus]
for {set bank 0} {$bank < $bank_count} {incr bank} {
    set box [list [expr {$west_x + $bank * $bank_pitch}] $south_ly \
        [expr {$west_x + ($bank + 1) * $bank_pitch}] $south_uy]
    guide "shadow_$bank" [list $box] [dict get $groups "shadow_$bank"]
}

# Place globally for timing, from the seeded registers. The scan enable is
# kept out of the placer's buffering, because stitching builds its tree.
set enable_net [get_nets -of_objects [get_ports scan_en]]
set_dont_touch $enable_net
set density [expr {[info exists ::env(FLOW_PLACE_DENSITY)] && $::env(FLOW_PLACE_DENSITY) ne "" ? $::env(FLOW_PLACE_DENSITY) : "uniform"}]
global_placement -incremental -timing_driven -density $density -random_seed 1
unset_dont_touch $enable_net

# Stitch the chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Place the spare cells among the placed logic
source [file join [file dirname [info script]] spares.tcl]
save_stage 4_global

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
save_stage 5_place

# Write the placed netlist, without the tap cells, for the equivalence check
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $out/5_place.v
