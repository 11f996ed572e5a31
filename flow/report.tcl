# Stage reports

# Group the sample-clock endpoints by pipeline stage, so each stage shows its
# own worst and total slack
proc group_stages {} {
    foreach stage {in pre pp csa cpa rnd out} {
        set pins {}
        foreach cell [all_registers -cells -clock clk] {
            if {[regexp "(^|\\.)${stage}_\[^.\]*$" [get_full_name $cell]]} {
                lappend pins $cell
            }
        }
        if {[llength $pins] > 0} {
            group_path -name stage_$stage -to $pins
        }
    }
    group_path -name ports_out -to [all_outputs]
    group_path -name ports_in -from [all_inputs]
}

# Write setup at SS and hold at FF, with the worst paths, to reports/NAME*
proc report_stage {name tree_built} {
    global out
    set dir $out/reports
    file mkdir $dir
    group_stages
    set summary [open $dir/$name.summary w]
    foreach {corner check} {ss max ff min} {
        foreach group [sta::path_group_names] {
            if {$group eq "unconstrained"} {
                continue
            }
            set paths [find_timing_paths -path_group [list $group] -path_delay $check -corner $corner \
                -group_path_count 100000 -endpoint_path_count 1]
            set worst ""
            set total 0.0
            foreach path $paths {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                }
            }
            if {$worst ne ""} {
                puts $summary [format "%s %s %-10s worst %8.1f ps  total %10.1f ps  endpoints %d" \
                    $corner [expr {$check eq "max" ? "setup" : "hold"}] [string map {" " _} $group] $worst $total [llength $paths]]
            }
        }
    }
    close $summary
    puts [read [set channel [open $dir/$name.summary]]][close $channel]
    report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $dir/$name.setup.rpt
    report_checks -corner ff -path_delay min -group_path_count 3 -format full_clock_expanded \
        -digits 1 > $dir/$name.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$name.electrical.rpt
    report_design_area > $dir/$name.area.rpt
    if {$tree_built} {
        report_port_registers $name
    }
}

# Clock arrival at a register clock pin in one corner, midway between early
# and late, from report_arrival
proc clock_arrival {pin corner clock} {
    sta::with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Compare the registers on each clock's port paths with the mean arrival of
# all its registers, which the port budgets count from
proc report_port_registers {name} {
    global out
    set report [open $out/reports/$name.ports w]
    foreach {clock inputs outputs} {
        clk {adc_*} {out_*}
        hclk {h*} {hrdata* hreadyout hresp}
    } {
        set port_cells {}
        foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
            lappend port_cells [get_full_name [get_cells -of_objects $pin]]
        }
        foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
            if {![get_property $pin is_port]} {
                lappend port_cells [get_full_name [get_cells -of_objects $pin]]
            }
        }
        set port_cells [lsort -unique $port_cells]
        foreach corner {ss ff} {
            set arrivals {}
            foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
                set cell [get_cells -of_objects $pin]
                if {[get_property [get_lib_cells -of_objects $cell] is_memory] ||
                    [string match ICG* [get_property $cell ref_name]]} {
                    continue
                }
                set arrival [clock_arrival $pin $corner $clock]
                if {$arrival ne ""} {
                    dict set arrivals [get_full_name $cell] $arrival
                }
            }
            set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
            set worst 0.0
            set worst_cell ""
            foreach cell $port_cells {
                if {[dict exists $arrivals $cell]} {
                    set gap [expr {abs([dict get $arrivals $cell] - $mean)}]
                    if {$gap > $worst} {
                        set worst $gap
                        set worst_cell $cell
                    }
                }
            }
            puts $report [format "%s %s mean %.1f ps, %d port registers, farthest %.1f ps (%s)" \
                $clock $corner $mean [llength $port_cells] $worst $worst_cell]
        }
    }
    close $report
    puts [read [set channel [open $out/reports/$name.ports]]][close $channel]
}
