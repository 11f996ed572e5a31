# Block views for the chip

source [file join [file dirname [info script]] load.tcl]
set view_dir $out/final
file mkdir $view_dir

# Write one corner's timing model, or the abstract. A session holds a single
# corner, because with both loaded the fast model took the slow clock-to-output.
set corner $::env(VIEW_CORNER)
if {$corner eq "lef"} {
    open_stage 8_final
    write_abstract_lef -bloat_occupied_layers $view_dir/bwl_fir.lef
    puts "flow: wrote $view_dir/bwl_fir.lef"
} else {
    load_stage 8_final 1 [list $corner]
    set_propagated_clock [all_clocks]
    read_spef $out/8_final.spef
    write_timing_model -corner $corner -library_name bwl_fir_$corner $view_dir/bwl_fir_$corner.lib
    puts "flow: wrote $view_dir/bwl_fir_$corner.lib"
}
