# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x28.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width $::env(PICTURE_WIDTH)
set scale [expr {$width / double([$die dx])}]

# Draw the die alone, leaving out the supply grid, so the cells and signal
# wires show
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
save_image -area $area -width $width \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)

# Write a frame around each group of spare cells, in pixels, for the marks
# that the picture's make target draws over it
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_.+_[0-9]+)_[a-z0-9_]+$} [$inst getName] -> group]} {
        continue
    }
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $groups $group]} {
        lassign [dict get $groups $group] lx ly ux uy
        set edges [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
            [expr {max($ux, [$box xMax])}] [expr {max($uy, [$box yMax])}]]
    }
    dict set groups $group $edges
}
set channel [open $::env(PICTURE_PNG).marks w]
dict for {group edges} $groups {
    lassign $edges lx ly ux uy
    set left [expr {round(($lx - [$die xMin]) * $scale) - 3}]
    set right [expr {round(($ux - [$die xMin]) * $scale) + 3}]
    set top [expr {round(([$die yMax] - $uy) * $scale) - 3}]
    set bottom [expr {round(([$die yMax] - $ly) * $scale) + 3}]
    puts $channel "rectangle $left,$top $right,$bottom"
}
close $channel
puts "picture: [dict size $groups] spare groups marked"
