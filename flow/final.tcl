# Final database, netlist and parasitics

source [file join [file dirname [info script]] load.tcl]
load_stage 7_eco 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Save the database and DEF before extraction, which drops the router's patches
save_stage 8_final
set final_dir $out/final
file mkdir $final_dir
write_def $final_dir/bwl_fir.def

# Write the netlist without fill, decap and tap cells, which have no logic
set physical {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells [lsort -unique $physical] $final_dir/bwl_fir.v

# Extract the routed wires for timing and for the views
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/8_final.spef
file copy -force $out/8_final.spef $final_dir/bwl_fir.spef
puts "flow: wrote $final_dir/bwl_fir.def, bwl_fir.v and bwl_fir.spef"
