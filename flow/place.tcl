# Placement: global placement, scan stitching, repair and legal placement

source [file join [file dirname [info script]] setup.tcl]
read_stage 6_scan

# Global placement and setup repair time the functional paths alone, with scan enable held at 0 as
# the functional mode holds it. Scan shift runs on a 10 ns clock, whose enable paths need no repair
# here; with the enable free, its 27,000 pins were the worst ends and steered the timing-driven placer
# and the setup repair.
source $root_dir/tools/repair_settings.tcl
source $root_dir/tools/placement_seed.tcl

# Hold the lanes' configuration copies in their loop channels, and the two queues under the link macros
source $flow_dir/lane_config_regions.tcl
source $flow_dir/queue_regions.tcl

# Place once to learn where the flops sit, with the bank and lane registers held at their macro pins
source $flow_dir/macro_registers.tcl
global_placement -timing_driven -density $place_density {*}$placement_seed_options

# Stitch the chains by location, then let placement follow the new nets
source $flow_dir/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density {*}$placement_seed_options
dict for {inst entry} $registers {
  $inst setPlacementStatus PLACED
}
source $flow_dir/placement_regions_remove.tcl

# Buffer the ports and repair slew, capacitance and fanout with scan enable free, so that its net gets
# a buffer tree; then repair setup at the slow corner in the functional mode
# Long wires get repeaters too, because the scan ports and the buses along the row cross most of the block.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -max_wire_length $place_max_wire_length
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
detailed_placement
check_placement -verbose

save_stage 7_place
write_verilog -remove_cells [list $kit_tap_cell] $build_dir/7_place.v

# Report timing at the slow corner as sign-off's functional mode sees it, and the electrical limits
# with scan enable free
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_checks -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max -43 \
  -format end -digits 1 > $reports/place_failing_ends.rpt
report_wns -digits 1 > $reports/place_wns.rpt
report_tns -digits 1 >> $reports/place_wns.rpt
report_worst_slack -min -digits 1 >> $reports/place_wns.rpt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
set_case_analysis 0 [get_ports scan_en]
report_cell_usage > $reports/place_cells.rpt
report_design_area > $reports/place_area.rpt

# Count the cells by flavour, taps aside
set flavours {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} continue
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set cell_total [tcl::mathop::+ {*}[dict values $flavours]]
set flavour_line [format "Flavours: LVT %d, RVT %d, SLVT %d of %d cells (%.1f%% SLVT)" \
  [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] $cell_total \
  [expr {100.0 * [dict get $flavours SL] / $cell_total}]]
puts $flavour_line
set flavour_file [open $reports/place_flavours.rpt w]
puts $flavour_file $flavour_line
close $flavour_file
puts "Slow corner setup: [sta::format_time [sta::worst_slack_cmd max] 1] ps worst, [sta::format_time [sta::total_negative_slack_cmd max] 1] ps total"
