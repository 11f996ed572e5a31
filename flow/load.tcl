# Shared loading for the layout stages

set platform $::env(PLATFORM_DIR)
set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

# Stop the stage on any Tcl error
proc fail {message} {
    puts "FLOW-FAIL: $message"
    exit 1
}

proc read_physical_views {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram7_64x28.lef
}

# Both corners carry the SRAM's only view, which has no corners of its own.
# FLOW_SRAM_LIBERTY names a copy to read in its place.
proc read_timing_views {{corners {ss ff}}} {
    global platform
    define_corners {*}$corners
    set lib $platform/lib/NLDM
    set sram_lib $lib/fakeram7_64x28.lib
    if {[info exists ::env(FLOW_SRAM_LIBERTY)]} {
        set sram_lib $::env(FLOW_SRAM_LIBERTY)
    }
    foreach corner $corners {
        set tag [string toupper $corner]
        foreach flavour {LVT SLVT RVT} {
            foreach file [list \
                    asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz \
                    asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
                    asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz \
                    asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
                    asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib] {
                read_liberty -corner $corner $lib/$file
            }
        }
        read_liberty -corner $corner $sram_lib
    }

    # Keep repairs off the weakest cells, which crowd the pins, but leave the
    # hold buffers free; keep scan and gate cells out of repairs entirely
    set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* ICG* DFF* DHL* DLL*}
    unset_dont_use {HB*}

    # The kit's RVT library at FF is of a later release, whose exclusive-OR
    # and half-adder cells have other timing arcs than at SS. A timer links
    # the SS cell and drops the arcs that FF lacks, so these cells stay LVT.
    set_dont_use {XNOR2*_ASAP7_75t_R XOR2*_ASAP7_75t_R HAxp5_ASAP7_75t_R}
}

# Wire values from the platform, plus the upper layers that it leaves without resistance
proc set_wire_values {} {
    global platform
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
}

# Read the constraints; the tree flag tells the SDC how to count port budgets.
# Any warning while they are read, such as a name that matches nothing, stops
# the stage.
proc read_constraints {tree_built} {
    global out
    set ::clock_tree_built $tree_built
    file mkdir $out/logs
    set log $out/logs/read_sdc.[pid].log
    log_begin $log
    read_sdc $::env(FLOW_SDC)
    log_end
    set channel [open $log]
    set warnings [lsearch -all -inline -regexp [split [read $channel] \n] {WARNING|ERROR}]
    close $channel
    file delete $log
    if {[llength $warnings] > 0} {
        puts [join $warnings \n]
        fail "[llength $warnings] warnings while reading $::env(FLOW_SDC)"
    }
}

# Open a saved stage without timing
proc open_stage {name} {
    global out
    read_db $out/$name.odb
}

# Open a saved stage with its corners and the constraints
proc load_stage {name tree_built {corners {ss ff}}} {
    global out
    read_timing_views $corners
    read_db $out/$name.odb
    read_constraints $tree_built
    set_wire_values
}

# Save a stage as database and DEF
proc save_stage {name} {
    global out
    write_db $out/$name.odb
    write_def $out/$name.def
    puts "flow: saved $out/$name.odb"
}

# Join every supply pin to its net
proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
}

# Fill the rows with filler and decap cells
proc fill_rows {} {
    filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL FILLER*_ASAP7_75t_R DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL DECAPx*_ASAP7_75t_R}
    connect_supplies
    check_placement -verbose
}

# Stop on an unconstrained endpoint, an unclocked register, a loop or a
# generated clock without its master; ports without a delay are only listed
proc check_constraints {} {
    global out
    file mkdir $out/reports
    set report $out/reports/check_setup.rpt
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
    set text [string trim [read [set channel [open $report]]][close $channel]]
    check_setup -verbose -no_input_delay -no_output_delay > $out/reports/check_ports.rpt
    if {$text ne ""} {
        puts $text
        fail "check_setup found constraint faults (see $report)"
    }
}

# Cells that are not yet legal sit off the rails, so the grid alone is checked
# until detailed placement
proc check_supplies {{cells_legal 1}} {
    foreach net {VDD VSS} {
        set options [expr {$cells_legal ? {} : {-floorplanning}}]
        if {[catch {check_power_grid -net $net {*}$options} message]} {
            fail "supply net $net is not connected: $message"
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                fail "supply pin [$inst getName]/[$mterm getName] has no net"
            }
        }
    }
}
