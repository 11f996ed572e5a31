# Port timing from plain clock edges

# Data ports of the functional mode by clock, as constraints/bwl_fir_func.sdc
# times them. rst_n reaches the synchronizers of both clocks.
set port_inputs {
    clk  {adc_data[*] adc_valid adc_marker rst_n
          scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
    hclk {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn rst_n scan_in[7]}
}
set port_outputs {
    clk  {out_data[*] out_valid out_marker
          scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
    hclk {hrdata[*] hreadyout hresp scan_out[7]}
}

# Worst path of one check from or to a port whose both ends are on the clock
proc port_path {direction port clock check} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach path [find_timing_paths $side $port -path_delay $check -group_path_count 8 -endpoint_path_count 1] {
        set ends [list [get_property $path startpoint_clock] [get_property $path endpoint_clock]]
        if {"NULL" ni $ends && "" ni $ends && [lmap end $ends { get_name $end }] eq [list $clock $clock]} {
            return $path
        }
    }
    return ""
}

# Bound of a set_max_delay that times a path in place of its clock, or an
# empty string
proc path_bound {port path} {
    sta::with_output_to_variable text [list report_checks -from $port -to [get_property $path endpoint] \
        -path_delay max -digits 3]
    if {[regexp {([-0-9.]+)\s+[-0-9.]+\s+max_delay} $text -> bound]} {
        return $bound
    }
    return ""
}

# Write the setup and hold that each input needs at its pin, and the clock to
# output of each output, all from the clock's edge at its pin. Every port is
# timed from an edge at zero and without uncertainty, so the slacks give them
# directly. An input on two clocks is timed on one at a time. A path under
# set_max_delay gives the bound less its slack in place of the setup.
proc write_port_timing {path corner} {
    global port_inputs port_outputs
    set_clock_uncertainty 0 [all_clocks]
    set channel [open $path w]
    puts $channel "port,direction,clock,check,corner,ps,bound_ps"
    set rows 0
    foreach {clock patterns} $port_outputs {
        set_output_delay 0 -clock $clock [get_ports $patterns]
    }
    foreach {clock patterns} $port_outputs {
        foreach port [get_ports $patterns] {
            foreach {check label} {max clock_to_output_max min clock_to_output_min} {
                set found [port_path output $port $clock $check]
                if {$found ne ""} {
                    puts $channel [format "%s,output,%s,%s,%s,%.2f," [get_full_name $port] $clock $label $corner \
                        [get_property $found arrival]]
                    incr rows
                }
            }
        }
    }
    foreach {clock patterns} $port_inputs {
        set ports [get_ports $patterns]
        set_input_delay 0 -clock $clock $ports
        set period [get_property [get_clocks $clock] period]
        foreach port $ports {
            set name [get_full_name $port]
            set found [port_path input $port $clock max]
            if {$found ne ""} {
                set bound [path_bound $port $found]
                set edge [expr {$bound eq "" ? $period : $bound}]
                puts $channel [format "%s,input,%s,setup,%s,%.2f,%s" $name $clock $corner \
                    [expr {$edge - [get_property $found slack]}] $bound]
                incr rows
            }
            set found [port_path input $port $clock min]
            if {$found ne ""} {
                puts $channel [format "%s,input,%s,hold,%s,%.2f," $name $clock $corner \
                    [expr {-[get_property $found slack]}]]
                incr rows
            }
        }
    }
    close $channel
    puts "port timing: $rows figures at [string toupper $corner] in $path"
}
