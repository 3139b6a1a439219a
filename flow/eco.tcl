# Repair ECO on the routed design

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage 10_route
source $root_dir/tools/router_commands.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# Record each net's pins and their cells' places, to find the nets that the repair touches
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Take out the fill, so that new and resized cells find room
set fill_masters {}
foreach flavour {L R SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${master}_ASAP7_75t_$flavour
  }
}
set fill_count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "eco: removed $fill_count fill cells"

# Repair setup and hold of the functional mode in rounds that route and extract again
# Setup is aimed at 10 ps, since the router's timing read 7 to 14 ps worse than sign-off's at SS on the closure
# database. The scan enable is held low, as in the functional mode. These rounds hold the ends that miss most
# where they stand and close the others (at c1e9770, 410 failing ends fell to 122).
source $root_dir/tools/eco_repair_settings.tcl
set_case_analysis 0 [get_ports scan_en]
repair_routed $kit_rcx_rules 10 5 3
unset_case_analysis [get_ports scan_en]

# Record the nets and cell masters before the last repair
set before [net_signatures $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Time on the extracted wires
extract_for_timing $kit_rcx_rules
global_route -start_incremental

# Repair the worst setup ends, then slew, capacitance and hold with the scan enable free
# One setup repair on the worst paths, routed with the hold buffers below, took the worst slack at c1e9770 from
# -103.2 ps after the rounds to -82.1 ps. With the enable free, the shift paths get hold repair too. Hold is
# aimed at 5 ps to leave room for the difference from sign-off's own extraction.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -hold -hold_margin 5

# Lock the cells that the repair left alone, so that only new and resized cells move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}

# Place the new cells and free the others again
detailed_placement
foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Remove the wires of every net whose pins changed or moved
set after [net_signatures $block]
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: shift-mode repair: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $touched nets to route again"

# Route the touched nets
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

# Fill the rows again and join the new cells to the supplies
filler_placement $fill_masters
global_connect

# Move the clock of the registers that still miss setup and have room after them
source $flow_dir/useful_skew.tcl

save_stage 11_eco

# Write the final views for sign-off and the GDS merge
set final_dir $build_dir/final
file mkdir $final_dir
write_def $final_dir/cancan_tre.def
write_verilog -remove_cells [concat $kit_tap_cell $fill_masters] $final_dir/cancan_tre.v
write_verilog -include_pwr_gnd -remove_cells [concat $kit_tap_cell $fill_masters] $final_dir/cancan_tre_pg.v

# Report the repaired design, wires extracted by the kit's rules
check_antennas -report_file $reports/eco_antenna.rpt
set_case_analysis 0 [get_ports scan_en]
extract_for_timing $kit_rcx_rules
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -digits 1 > $reports/eco_hold.rpt
report_wns -digits 1 > $reports/eco_wns.rpt
report_tns -digits 1 >> $reports/eco_wns.rpt
report_worst_slack -min -digits 1 >> $reports/eco_wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
report_design_area > $reports/eco_area.rpt
puts "Slow corner setup: [sta::format_time [sta::worst_slack_cmd max] 1] ps worst, [sta::format_time [sta::total_negative_slack_cmd max] 1] ps total"
puts "Fast corner hold: [sta::format_time [sta::worst_slack_cmd min] 1] ps worst"
