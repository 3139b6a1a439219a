# Slack of every end under one wire model

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set stage $::env(CORRELATE_STAGE)
set model $::env(CORRELATE_MODEL)
set out_dir $build_dir/correlate/$::env(CORRELATE_NAME)
file mkdir $out_dir
read_stage $stage
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Time the wires as the stage that follows sees them
# The estimate routes the guides again exactly as detailed routing does, with the kit's layer values and scan
# enable free, so that it prices the guides that the detailed router is given.
if {$model in {estimate layers}} {
  reserve_routing_capacity
  global_route -congestion_iterations 100 -allow_congestion
}
set_case_analysis 0 [get_ports scan_en]
if {$model eq "estimate"} {
  source $root_dir/tools/wire_estimate.tcl

  # Take wire values to try, given as a script
  if {[info exists ::env(CORRELATE_RC)]} {
    source $::env(CORRELATE_RC)
  }
  estimate_parasitics -global_routing -spef_file $out_dir/wires.spef
} elseif {$model eq "layers"} {
  # Price one layer at 1 fF and 1 kohm per um and the others at nothing, so that each file holds the guide
  # length of every net on that layer
  set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
  foreach layer $layers {
    foreach other $layers {
      set value [expr {$other eq $layer ? 1.0 : 0.0}]
      set_layer_rc -layer $other -capacitance $value -resistance $value
    }
    foreach via {V1 V2 V3 V4 V5 V6 V7 V8} {
      set_layer_rc -via $via -resistance 0.0
    }
    estimate_parasitics -global_routing -spef_file $out_dir/$layer.spef
    file delete $out_dir/${layer}_fast.spef
    puts "correlate: guide lengths on $layer written"
  }
  exit
} elseif {$model eq "extract"} {
  extract_parasitics -ext_model_file $kit_rcx_rules
  write_spef $out_dir/wires.spef
  read_spef $out_dir/wires.spef
} else {
  error "unknown wire model $model"
}

# Write the slack of each end, worst first
puts "correlate: timing [llength [sta::endpoints]] ends under the $model of $stage"
set slacks {}
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || abs($slack) > 1e6} continue
  lappend slacks [list [get_full_name $pin] $slack]
}
set channel [open $out_dir/ends.txt w]
foreach entry [lsort -real -index 1 $slacks] {
  puts $channel [format "%s %.1f" {*}$entry]
}
close $channel

# Write the clock arrival at each register
set channel [open $out_dir/clocks.txt w]
foreach pin [get_pins -hierarchical */CLK] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} continue
  puts $channel [format "%s %.1f" [get_full_name $pin] $arrival]
}
close $channel
report_wns -digits 1 > $out_dir/wns.rpt
report_tns -digits 1 >> $out_dir/wns.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt

# Report the paths to the ends that another run lists
if {[info exists ::env(CORRELATE_ENDS)]} {
  set channel [open $::env(CORRELATE_ENDS)]
  set names [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  file delete $out_dir/paths.rpt
  foreach name $names {
    report_checks -path_delay max -to [get_pins [lindex $name 0]] -fields {slew cap fanout net} -digits 1 >> $out_dir/paths.rpt
  }
  puts "correlate: paths to [llength $names] listed ends in $out_dir/paths.rpt"
}
puts "correlate: [llength $slacks] ends, worst [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
  total [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
