# Timing report of a saved stage

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
set stage $::env(REPORT_STAGE)
load_stage $stage $::env(REPORT_TREE)
check_constraints
if {$::env(REPORT_TREE)} {
    set_propagated_clock [all_clocks]
}
if {[file exists $out/$stage.spef]} {
    read_spef $out/$stage.spef
} else {
    estimate_parasitics -placement
}
report_stage $stage
