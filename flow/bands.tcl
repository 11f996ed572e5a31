# Floorplan bands

# The bands follow the data from west to east. Their widths come from the
# register counts in the plan's pipeline table: the west band holds the input
# and history words, the east column the cpa, rnd and out stages, and the south
# band the SRAMs with a strip above them for the shadow registers.
set west_share 0.06
set east_share 0.10
set south_extra 4.32
set sram_halo 1.08

# Return the core, notch and bands of the loaded block as boxes in microns
proc floorplan_bands {} {
    global west_share east_share south_extra sram_halo
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set lx [expr {[$core xMin] / double($dbu)}]
    set ly [expr {[$core yMin] / double($dbu)}]
    set ux [expr {[$core xMax] / double($dbu)}]
    set uy [expr {[$core yMax] / double($dbu)}]
    set die_lx [expr {[$die xMin] / double($dbu)}]
    set die_ly [expr {[$die yMin] / double($dbu)}]
    set die_ux [expr {[$die xMax] / double($dbu)}]
    set die_uy [expr {[$die yMax] / double($dbu)}]
    set row_height 0.27
    set site_width 0.054

    # Cut the notch, 30% of the outline's width by 40% of its height
    set notch_x [snap_down [expr {$die_lx + 0.7 * ($die_ux - $die_lx)}] $site_width $lx]
    set notch_y [snap_down [expr {$die_ly + 0.6 * ($die_uy - $die_ly)}] $row_height $ly]
    set notch [list $notch_x $notch_y $ux $uy]

    set width [expr {$ux - $lx}]
    set west_x [snap_down [expr {$lx + $west_share * $width}] $site_width $lx]
    set east_x [snap_down [expr {$ux - $east_share * $width}] $site_width $lx]
    set south_y [snap_up [expr {$ly + 6.0 + $sram_halo + $south_extra}] $row_height $ly]

    dict set bands core [list $lx $ly $ux $uy]
    dict set bands notch $notch
    dict set bands south [list $lx $ly $ux $south_y]
    dict set bands west [list $lx $south_y $west_x $uy]
    dict set bands east [list $east_x $south_y $ux $notch_y]

    # Four phase rows of equal area; rows below the notch run on to the east column
    set low_width [expr {$east_x - $west_x}]
    set high_width [expr {$notch_x - $west_x}]
    set low_area [expr {$low_width * ($notch_y - $south_y)}]
    set high_area [expr {$high_width * ($uy - $notch_y)}]
    set share [expr {($low_area + $high_area) / 4.0}]
    set bottom $south_y
    for {set phase 0} {$phase < 4} {incr phase} {
        set wanted [expr {($phase + 1) * $share}]
        if {$phase == 3} {
            set top $uy
        } elseif {$wanted <= $low_area} {
            set top [expr {$south_y + $wanted / $low_width}]
        } else {
            set top [expr {$notch_y + ($wanted - $low_area) / $high_width}]
        }
        set top [snap_near $top $row_height $ly]
        set boxes {}
        if {$bottom < $notch_y} {
            lappend boxes [list $west_x $bottom $east_x [expr {min($top, $notch_y)}]]
        }
        if {$top > $notch_y} {
            lappend boxes [list $west_x [expr {max($bottom, $notch_y)}] $notch_x $top]
        }
        dict set bands phase$phase $boxes
        set bottom $top
    }
    dict set bands array_x [list $west_x $east_x $notch_x]
    return $bands
}

proc snap_down {value step origin} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

proc snap_up {value step origin} {
    expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}
}

proc snap_near {value step origin} {
    expr {$origin + round(($value - $origin) / $step) * $step}
}
