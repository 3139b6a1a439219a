# Detailed routing, fill and the final views

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage 9_groute
source $root_dir/tools/router_commands.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set reports $build_dir/reports
file mkdir $reports

# Route the guides again, since the database keeps no guides between sessions
reserve_routing_capacity
global_route -congestion_iterations 100 -allow_congestion

# Route in detail; the router also cures antenna violations
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Fill the gaps in the rows, decoupling cells first, and join the fill to the supplies
# Each flavour needs fill of its own, because a gap beside an RVT or SLVT cell takes that cell's implant.
set fill_cells {}
foreach flavour {L R SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect

save_stage 10_route

# Report the routed design, wires extracted by the kit's rules
check_antennas -report_file $reports/route_antenna.rpt
set_case_analysis 0 [get_ports scan_en]
extract_for_timing $kit_rcx_rules
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/route_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -digits 1 > $reports/route_hold.rpt
report_wns -digits 1 > $reports/route_wns.rpt
report_tns -digits 1 >> $reports/route_wns.rpt
report_worst_slack -min -digits 1 >> $reports/route_wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
report_design_area > $reports/route_area.rpt
puts "Slow corner setup: [sta::format_time [sta::worst_slack_cmd max] 1] ps worst, [sta::format_time [sta::total_negative_slack_cmd max] 1] ps total"
puts "Fast corner hold: [sta::format_time [sta::worst_slack_cmd min] 1] ps worst"
