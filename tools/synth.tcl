# Filter synthesis

set sources [lassign $argv taps out_dir threads]
file mkdir $out_dir
puts "synth: TAPS $taps into $out_dir with $threads threads"
set_thread_count $threads

# Read the SS libraries, LVT first as the base flavour
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [list \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/fakeram7_64x28.lib]
foreach library $libraries {
  read_liberty $library
}

# Record the libraries for the equivalence check
set library_list [open $out_dir/libraries.txt w]
puts $library_list [join $libraries \n]
close $library_list

# Keep plain flip-flops to DFFHQN, which the scan swap replaces one for one with SDFH
set_dont_use {DFFHQx4_* DFFL* SDF* DHL* DLL*}

# Keep every register of the text under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top bwl_fir -parameter TAPS=$taps $sources
# SYNTH_SDC names another grade's functional constraints
set sdc constraints/bwl_fir_func.sdc
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
  set sdc $::env(SYNTH_SDC)
}
puts "synth: constraints $sdc"
read_sdc -read_dir /opt/signoff $sdc

# Build the netlist and the stages that the equivalence check follows
synthesize -stages $out_dir/stages
write_netlist $out_dir/bwl_fir.v

# Write the reports
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

# Count cells by kind
set counts [dict create total 0 flops 0 buffers 0 ties 0 clock_gates 0 macros 0 slvt 0]
set area 0.0
foreach cell [get_cells *] {
  set kind [get_property $cell ref_name]
  dict incr counts total
  set area [expr {$area + [get_property $cell area]}]
  switch -glob -- $kind {
    DFF* - SDF* { dict incr counts flops }
    BUF* - HB* { dict incr counts buffers }
    TIE* { dict incr counts ties }
    ICG* { dict incr counts clock_gates }
    fakeram* { dict incr counts macros }
  }
  if {[string match *_SL $kind]} {
    dict incr counts slvt
  }
}
set cells [expr {[dict get $counts total] - [dict get $counts macros]}]
set logic [expr {$cells - [dict get $counts buffers] - [dict get $counts ties]}]
set slvt_share [expr {100.0 * [dict get $counts slvt] / $cells}]

# Find the worst setup slack of each clock and pipeline stage
proc worst_of {pins} {
  set worst 1e30
  foreach pin $pins {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}
set groups {}
foreach clock {clk hclk} {
  dict set groups $clock [worst_of [all_registers -clock $clock -data_pins]]
}
foreach stage {in pre pp csa cpa rnd out} {
  set pins {}
  foreach cell [all_registers -cells -clock clk] {
    if {[regexp "(^|\\.)${stage}_\[^.\]*$" [get_full_name $cell]]} {
      lappend pins {*}[get_pins -of_objects $cell -filter "direction == input && name == D"]
    }
  }
  dict set groups stage_$stage [worst_of $pins]
}

# Write the summary
set summary [open $out_dir/summary.txt w]
puts $summary "taps $taps"
puts $summary "cells $cells"
puts $summary "logic_cells $logic"
dict for {name value} $counts {
  if {$name ni {total slvt}} {
    puts $summary "$name $value"
  }
}
puts $summary "slvt_cells [dict get $counts slvt]"
puts $summary [format "slvt_share_pct %.1f" $slvt_share]
puts $summary [format "area_um2 %.1f" $area]

# Take the slack of the layout estimate from the first path of its report
set estimate [open $out_dir/estimate.rpt]
regexp {slack (-?[0-9.]+)} [read $estimate] -> estimate_slack
close $estimate
puts $summary [format "estimate_slack_ps %.1f" $estimate_slack]
dict for {name value} $groups {
  puts $summary [format "worst_slack_ps_%s %.1f" $name $value]
}
close $summary
puts "synth: [dict get $counts total] instances, SLVT [format %.1f $slvt_share]%, summary in $out_dir/summary.txt"

# Stop on an SLVT share over the specification's limit
set slvt_limit 32.0
if {$slvt_share > $slvt_limit} {
  puts "synth: SLVT share [format %.1f $slvt_share]% is over $slvt_limit%"
  exit 1
}
