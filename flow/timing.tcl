# Timing report of a saved stage

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
set stage $::env(REPORT_STAGE)
load_stage $stage $::env(REPORT_TREE)
check_constraints
if {$::env(REPORT_TREE)} {
    set_propagated_clock [all_clocks]
}
# Take parasitics from the stage's SPEF, from its wires, or from placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[file exists $out/$stage.spef]} {
    read_spef $out/$stage.spef
} elseif {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/reports/$stage.spef
    read_spef $out/reports/$stage.spef
} else {
    estimate_parasitics -placement
}
report_stage $stage $::env(REPORT_TREE)
