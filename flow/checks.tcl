# Layout checks of a saved stage

source [file join [file dirname [info script]] load.tcl]
set stage $::env(CHECK_STAGE)
load_stage $stage 0
check_constraints
check_supplies
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Hold each macro inside the core, fixed, on the placement grid and clear of
# other macros and of rows
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
        fail "macro $name is [$macro getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % 54 != 0} {
        fail "macro $name is off the site grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
            [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
            fail "row [$row getName] runs under macro $name"
        }
    }
}
puts "flow: [llength $macros] macros placed legally, supplies joined, constraints clean"
