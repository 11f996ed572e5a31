# Hold buffers by endpoint

source [file join [file dirname [info script]] load.tcl]
set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "8_final"}]
open_stage $stage
set block [ord::get_db_block]

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Name the class of one endpoint pin
proc endpoint_class {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set name [string map {\\ ""} [$inst getName]]
    if {$master eq "fakeram7_64x28"} {
        return "sram input"
    }
    if {[regexp {^SDF} $master] && $pin eq "SI"} {
        return "scan shift"
    }
    if {[regexp {^ICG} $master]} {
        return "clock gate enable"
    }
    if {[regexp {sync} $name]} {
        return "synchronizer"
    }
    if {[regexp {^(SDF|DFF|ASYNC)} $master]} {
        if {[regexp {^(u_ahb|g_bank\[[0-9]+\]\.u_bank\.u_shadow)} $name]} {
            return "bus register"
        }
        if {[regexp {^g_bank} $name]} {
            return "coefficient register"
        }
        return "sample register"
    }
    return "gate input"
}

# Name the class of the driver at the start of a buffer chain
proc source_class {net} {
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
        if {[regexp {^adc_} $port]} { return "adc port" }
        if {[regexp {^scan_} $port]} { return "scan port" }
        if {[regexp {^h} $port]} { return "bus port" }
        return "port $port"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set master [[[$iterm getInst] getMaster] getName]
            if {$master eq "fakeram7_64x28"} { return "sram" }
            if {[regexp {^(SDF|DFF|ASYNC)} $master]} { return "register" }
            return "logic"
        }
    }
    return "none"
}

# Follow a net through buffers to its endpoints
proc endpoints {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found "output port"
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
            } else {
                lappend found [endpoint_class $iterm]
                set ::last_endpoint "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return [lsort -unique $found]
}

# Walk back through buffers to the chain's driver
proc chain_source {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![is_buffer $driver]} {
            return [source_class $net]
        }
        set net [input_net $driver]
    }
    return "none"
}

# Classify each hold buffer
set counts [dict create]
set total 0
set table [open $out/reports/${stage}.hold_buffers.csv w]
puts $table "buffer,master,source,endpoint,pin"
foreach inst [$block getInsts] {
    if {![regexp {^hold(_eco)?[0-9]+$} [$inst getName]]} {
        continue
    }
    set net [output_net $inst]
    set ::last_endpoint ""
    set classes [endpoints $net]
    set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : [join $classes " and "]}]
    set source [chain_source [input_net $inst]]
    set pin [expr {[llength $classes] == 1 ? $::last_endpoint : ""}]
    puts $table "[$inst getName],[[$inst getMaster] getName],$source,$class,$pin"
    dict incr counts "$source -> $class"
    incr total
}
close $table

# Print the split
set cells 0
foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
        incr cells
    }
}
puts "flow: $stage holds $total hold buffers among $cells cells"
foreach key [lsort [dict keys $counts]] {
    puts [format "flow: %5d  %s" [dict get $counts $key] $key]
}
puts "flow: wrote $out/reports/${stage}.hold_buffers.csv"
