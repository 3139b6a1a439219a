# Global routing

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage 8_cts
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set reports $build_dir/reports
file mkdir $reports

# Price the global routes as the extraction will price the routed wires
source $root_dir/tools/wire_estimate.tcl

# Route on M2 to M7 with room left for the detailed router
# Overflow is allowed, so that the detailed router and sign-off still run where the east-west buses overfill
# the rows. Any overflow is reported and must stand in the pending list.
reserve_routing_capacity
global_route -congestion_report_file $reports/groute_congestion.rpt -congestion_iterations 100 -allow_congestion

# Repair on the routed wires, then route the changed nets again
# Setup is repaired in the functional mode, slew, capacitance and hold with scan enable free.
estimate_parasitics -global_routing
repair_design -max_wire_length $place_max_wire_length
source $root_dir/tools/repair_settings.tcl
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/groute_congestion_final.rpt

save_stage 9_groute
write_verilog -remove_cells [list $kit_tap_cell] $build_dir/9_groute.v

# Report timing on the global routes as the functional mode sees it
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/groute_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -digits 1 > $reports/groute_hold.rpt
report_wns -digits 1 > $reports/groute_wns.rpt
report_tns -digits 1 >> $reports/groute_wns.rpt
report_worst_slack -min -digits 1 >> $reports/groute_wns.rpt
report_design_area > $reports/groute_area.rpt
puts "Slow corner setup: [sta::format_time [sta::worst_slack_cmd max] 1] ps worst, [sta::format_time [sta::total_negative_slack_cmd max] 1] ps total"
puts "Fast corner hold: [sta::format_time [sta::worst_slack_cmd min] 1] ps worst"
