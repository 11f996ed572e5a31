# Scan flip-flops

source [file join [file dirname [info script]] load.tcl]
open_stage 2_pdn
set block [ord::get_db_block]
set db [ord::get_db]

# Tie the scan inputs low until the chains are stitched
set scan_enable [[$block findBTerm scan_en] getNet]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# Swap each plain flip-flop for its mux-D twin, which has the same QN. The
# synchronizer stages (registers named sync_*) stay plain, so no chain runs
# through a crossing. The twin is taken in RVT, whose clock pin costs less
# power and whose slower clock-to-output leaves shift paths more hold slack,
# except for registers whose names match a pattern of FLOW_LVT_FLOPS, which
# take the faster LVT twin.
set lvt_patterns [expr {[info exists ::env(FLOW_LVT_FLOPS)] ? $::env(FLOW_LVT_FLOPS) : {}}]
set lvt_twins 0
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQx* $master] || [string match DFFLQx* $master]} {
        fail "flip-flop [$inst getName] is a $master, which has no scan twin"
    }
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(?:L|SL)$} $master -> edge drive]} {
        continue
    }
    set name [$inst getName]
    if {[string match sync_* [lindex [split $name .] end]]} {
        lappend kept $name
        continue
    }
    set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
    $inst rename ${name}_plain
    set flavour R
    foreach pattern $lvt_patterns {
        if {[string match $pattern $name]} {
            set flavour L
            incr lvt_twins
            break
        }
    }
    set twin [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour] $name]
    odb::dbInst_destroy $inst
    foreach pin {CLK D QN} net $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    [$twin findITerm SI] connect $tie_net
    incr swapped
}
connect_supplies

puts "flow: $swapped flip-flops swapped for scan, [llength $kept] synchronizer stages kept plain"
if {[llength $lvt_patterns] > 0} {
    puts "flow: $lvt_twins of them take the LVT twin, by FLOW_LVT_FLOPS {$lvt_patterns}"
    if {$lvt_twins == 0} {
        fail "FLOW_LVT_FLOPS {$lvt_patterns} matches no flip-flop"
    }
}
foreach name [lsort $kept] {
    puts "flow:   kept $name"
}
if {$swapped == 0} {
    fail "no flip-flop was swapped for scan"
}
save_stage 3_scan
