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
proc report_stage {name} {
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
                    $corner [expr {$check eq "max" ? "setup" : "hold"}] $group $worst $total [llength $paths]]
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
}
