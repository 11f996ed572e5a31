# Notch of the block's abstract

source [file join [file dirname [info script]] load.tcl]
set lef $::env(READ_LEF)

# Take the outline and notch that the routed layout gave
set channel [open $::env(READ_OUTLINE)]
set outline [read $channel]
close $channel
if {![regexp {"die": \[([^]]*)\]} $outline -> die] || ![regexp {"notch": \[([^]]*)\]} $outline -> notch]} {
    fail "$::env(READ_OUTLINE) gives no die and notch"
}
lassign [split [string map {" " ""} $die] ,] die_lx die_ly die_ux die_uy
lassign [split [string map {" " ""} $notch] ,] notch_x notch_y

# Read the technology with its overlap layer, then the abstract
read_lef $::env(READ_TECH)
set tech [ord::get_db_tech]
set overlap_layers [lmap layer [$tech getLayers] {
    expr {[$layer getType] eq "OVERLAP" ? [$layer getName] : [continue]}
}]
if {[llength $overlap_layers] == 0} {
    fail "$::env(READ_TECH) has no layer of type OVERLAP"
}
read_lef $lef
set view_cell [expr {[info exists ::env(VIEW_CELL)] ? $::env(VIEW_CELL) : "bwl_fir"}]
set master [[ord::get_db] findMaster $view_cell]
if {$master eq "NULL"} {
    fail "$lef has no macro $view_cell"
}
set dbu [$tech getDbUnitsPerMicron]
proc microns {value} {
    global dbu
    expr {$value / double($dbu)}
}
proc box_text {box} {
    format "(%.3f %.3f %.3f %.3f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# A shape lies in the notch where it reaches past both of its inner edges
proc in_notch {box} {
    global notch_x notch_y
    expr {[microns [$box xMax]] > $notch_x + 1e-6 && [microns [$box yMax]] > $notch_y + 1e-6}
}

set faults {}
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
if {abs($width - ($die_ux - $die_lx)) > 1e-3 || abs($height - ($die_uy - $die_ly)) > 1e-3} {
    lappend faults "size $width x $height differs from the die"
}

# Look for pin shapes in the notch
set counts [dict create signal 0 supply 0 shapes 0]
foreach mterm [$master getMTerms] {
    set kind [expr {[$mterm getSigType] in {POWER GROUND} ? "supply" : "signal"}]
    dict incr counts $kind
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict incr counts shapes
            if {[in_notch $box]} {
                lappend faults "$kind pin [$mterm getName] on [[$box getTechLayer] getName] at [box_text $box] lies in the notch"
            }
        }
    }
}

# Look for obstructions in the notch, and gather the overlap shapes
set overlap {}
set layers [dict create]
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set layer_name [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
    dict lappend layers $layer_name $box
    if {$layer_name in $overlap_layers} {
        lappend overlap [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    } elseif {[in_notch $box]} {
        lappend faults "obstruction on $layer_name at [box_text $box] lies in the notch"
    }
}

# The overlap shapes must cover the outline less the notch exactly, which
# is checked on the grid of their own edges
if {[llength $overlap] == 0} {
    lappend faults "no overlap shape, so the block is taken as its bounding box"
} else {
    set xs [list $die_lx $die_ux $notch_x]
    set ys [list $die_ly $die_uy $notch_y]
    foreach box $overlap {
        lappend xs [lindex $box 0] [lindex $box 2]
        lappend ys [lindex $box 1] [lindex $box 3]
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set missing 0.0
    set extra 0.0
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
            set x [expr {($x0 + $x1) / 2.0}]
            set y [expr {($y0 + $y1) / 2.0}]
            set wanted [expr {$x > $die_lx && $x < $die_ux && $y > $die_ly && $y < $die_uy && !($x > $notch_x && $y > $notch_y)}]
            set covered 0
            foreach box $overlap {
                lassign $box lx ly ux uy
                if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
                    set covered 1
                }
            }
            set area [expr {($x1 - $x0) * ($y1 - $y0)}]
            if {$wanted && !$covered} {
                set missing [expr {$missing + $area}]
            } elseif {$covered && !$wanted} {
                set extra [expr {$extra + $area}]
            }
        }
    }
    if {$missing > 1e-6 || $extra > 1e-6} {
        lappend faults [format "the overlap shapes miss %.3f um2 of the L and cover %.3f um2 outside it" $missing $extra]
    }
}

# Report what was read
set layer_text [join [lmap {name boxes} $layers { format "%s %d" $name [llength $boxes] }] {, }]
puts [format "read_back: abstract %s: macro %s %.3f x %.3f um, %d signal pins, %d supply pins, %d pin shapes" \
    [file tail $lef] $view_cell $width $height [dict get $counts signal] [dict get $counts supply] [dict get $counts shapes]]
puts "read_back: abstract [file tail $lef]: obstructions by layer: $layer_text"
puts [format "read_back: abstract %s: notch x > %.3f um, y > %.3f um; overlap shapes %s" \
    [file tail $lef] $notch_x $notch_y [expr {[llength $overlap] ? $overlap : "none"}]]
if {[llength $faults] > 0} {
    foreach fault $faults {
        puts "abstract_check: FAIL: $fault"
    }
    fail "[llength $faults] faults in the notch of [file tail $lef]"
}
puts "abstract_check: PASS: the notch of [file tail $lef] is free on every layer and the overlap shapes are the L"
