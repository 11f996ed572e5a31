# Layout facts for the project's checks

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] bands.tcl]
set stage $::env(DUMP_STAGE)
load_stage $stage 0
set block [ord::get_db_block]

# Note the clock of each register
set clock_of [dict create]
foreach clock {clk hclk} {
    foreach cell [all_registers -clock $clock -cells] {
        dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
set dbu [$block getDbUnitsPerMicron]

proc quote {text} {
    return "\"[string map {\\ \\\\ \" \\\" \n \\n} $text]\""
}

proc microns {value} {
    global dbu
    format %.4f [expr {$value / double($dbu)}]
}

proc box_list {box} {
    return "\[[microns [$box xMin]], [microns [$box yMin]], [microns [$box xMax]], [microns [$box yMax]]\]"
}

proc number_list {values} {
    return "\[[join [lmap value $values { format %.4f $value }] {, }]\]"
}

set fields {}
lappend fields "\"stage\": [quote $stage]"
lappend fields "\"die\": [box_list [$block getDieArea]]"
lappend fields "\"core\": [box_list [$block getCoreArea]]"

# Bands of the floorplan
set band_fields {}
dict for {name value} [floorplan_bands] {
    if {[string match phase* $name]} {
        set boxes [lmap box $value { number_list $box }]
        lappend band_fields "[quote $name]: \[[join $boxes {, }]\]"
    } else {
        lappend band_fields "[quote $name]: [number_list $value]"
    }
}
lappend fields "\"bands\": {[join $band_fields {, }]}"

# Rows, blockages and obstructions
set rows [lmap row [$block getRows] { box_list [$row getBBox] }]
lappend fields "\"rows\": \[[join $rows {, }]\]"
set blockages [lmap blockage [$block getBlockages] {
    format "{\"box\": %s, \"soft\": %s}" [box_list [$blockage getBBox]] \
        [expr {[$blockage isSoft] ? "true" : "false"}]
}]
lappend fields "\"blockages\": \[[join $blockages {, }]\]"
set obstructions [lmap obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    format "{\"layer\": %s, \"box\": %s}" [quote [[$box getTechLayer] getName]] [box_list $box]
}]
lappend fields "\"obstructions\": \[[join $obstructions {, }]\]"

# Routing layers
set tech [ord::get_db_tech]
set low [$block getMinRoutingLayer]
set high [$block getMaxRoutingLayer]
lappend fields "\"routing_layers\": \[[quote [[$tech findRoutingLayer $low] getName]], [quote [[$tech findRoutingLayer $high] getName]]\]"

# Ports
set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pins [format "{\"name\": %s, \"use\": %s, \"layer\": %s, \"box\": %s, \"status\": %s}" \
                [quote [$bterm getName]] [quote [$bterm getSigType]] [quote [[$box getTechLayer] getName]] \
                [box_list $box] [quote [$bpin getPlacementStatus]]]
        }
    }
}
lappend fields "\"pins\": \[[join $pins {, }]\]"

# Instances, with the nets that the scan checks trace
set insts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set nets {}
    foreach pin {SI QN A Y} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend nets "[quote $pin]: [quote [[$iterm getNet] getName]]"
        }
    }
    set name [$inst getName]
    set clock [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : ""}]
    lappend insts [format "{\"name\": %s, \"master\": %s, \"class\": %s, \"box\": %s, \"orient\": %s, \"status\": %s, \"clock\": %s, \"nets\": {%s}}" \
        [quote $name] [quote [$master getName]] [quote [$master getType]] \
        [box_list [$inst getBBox]] [quote [$inst getOrient]] [quote [$inst getPlacementStatus]] \
        [quote $clock] [join $nets {, }]]
}
lappend fields "\"instances\": \[\n[join $insts ",\n"]\n\]"

# Nets of the ports
set port_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        lappend port_nets "[quote [$bterm getName]]: [quote [$net getName]]"
    }
}
lappend fields "\"port_nets\": {[join $port_nets {, }]}"

set path $out/$stage.json
set channel [open $path w]
puts $channel "{[join $fields ",\n"]}"
close $channel
puts "flow: wrote $path"
