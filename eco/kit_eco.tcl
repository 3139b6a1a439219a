# Kit update ECO on the routed design

set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/kit.tcl
source $root_dir/flow/settings.tcl
source $root_dir/tools/router_commands.tcl
set eco_dir [file normalize $::env(KIT_ECO_BUILD)]
set kit_update_dir $eco_dir/kit
set reports $eco_dir/reports
file mkdir $reports
set_thread_count 4

# Read the corners from the updated Liberty views, memories from the kit
define_corners slow fast
foreach {corner name} {slow SS fast FF} {
  foreach file [kit_liberty $name] {
    set view $kit_update_dir/lib/[file tail $file]
    read_liberty -corner $corner [expr {[file exists $view] ? $view : $file}]
  }
}

# Read the frozen routed design
puts "kit eco: reading $eco_dir/frozen/11_eco.odb"
read_db $eco_dir/frozen/11_eco.odb
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $root_dir/constraints/func.sdc
set_propagated_clock [all_clocks]

# Give the ingress skid registers 15 ps more hold uncertainty
# Their clock passes the skid's clock gate, and at eb1a9d2 sign-off read their hold 14 ps worse than the
# router (-4.3 against +10.0 ps). A hold margin of 20 ps on every path instead added 17,651 buffers.
set_clock_uncertainty -hold 23 [get_pins -regexp {u_ingress\.skid_beat\[[0-9]+\].*/CLK}]
set_routing_layers -signal $routing_signal_layers -clock $routing_clock_layers

# Apply the updated wire values
# M8 and M9 get the extraction rules' resistance as in the frozen flow, since the kit leaves them at zero.
source $kit_update_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set updated_rules $kit_update_dir/rcx_patterns.rules

# Read the banned cells, their kinds and replacements
set banned_kind {}
set banned_replacements {}
set channel [open $kit_update_dir/banned.tsv]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] cell kind replacements
  dict set banned_kind $cell $kind
  dict set banned_replacements $cell $replacements
}
close $channel
puts "kit eco: [dict size $banned_kind] banned cells"

# Bar the banned cells beside the flow's own
set banned_masters [lmap cell [dict keys $banned_kind] {expr {[$db findMaster $cell] eq "NULL" ? [continue] : $cell}}]
set_dont_use [concat $kit_dont_use $banned_masters]

# Count banned instances by kind
proc count_banned {} {
  set counts {flop 0 latch 0 clock_gate 0 lowest_drive 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $::banned_kind $name]} {
      dict incr counts [dict get $::banned_kind $name]
    }
  }
  return $counts
}

# Record each net's pin shapes, to find the nets whose pins changed or moved
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Time the functional mode on the present parasitics at both corners
set states {}
proc measure {tag title} {
  set_case_analysis 0 [get_ports scan_en]
  set figures [dict create title $title]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    dict set figures setup_$corner [sta::format_time [sta::worst_slack_scene $scene max] 1]
    dict set figures tns_$corner [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1]
    dict set figures hold_$corner [sta::format_time [sta::worst_slack_scene $scene min] 1]
  }
  dict set figures slew_violations [sta::max_slew_violation_count]
  dict set figures banned [count_banned]
  unset_case_analysis [get_ports scan_en]
  puts [format "kit eco: %-36s setup SS %8s TNS %10s hold FF %6s ps, %d slew violations, banned %s" $title \
    [dict get $figures setup_slow] [dict get $figures tns_slow] [dict get $figures hold_fast] \
    [dict get $figures slew_violations] [dict get $figures banned]]
  dict set ::states $tag $figures
}

# Take out the fill, so that grown and new cells find room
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
puts "kit eco: removed $fill_count fill cells"

# Record pins, cells and places before any change
set before [net_signatures]
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}

# Time the frozen design on its wires, first with the kit's rules, then with the updated ones
extract_for_timing $kit_rcx_rules
measure frozen "frozen design, kit rules"
extract_for_timing $updated_rules
measure frozen_updated "frozen design, updated rules"

# Open an incremental global route
global_route -start_incremental

# Allow a replacement that is neither banned, missing nor barred by the flow
proc allowed {cell} {
  if {[dict exists $::banned_kind $cell] || [$::db findMaster $cell] eq "NULL"} {
    return 0
  }
  foreach pattern $::kit_dont_use {
    if {[string match $pattern $cell]} {
      return 0
    }
  }
  return 1
}

# Choose the next allowed drive of each banned cell, in its own flavour where the kit has one
set chosen {}
dict for {cell replacements} $banned_replacements {
  foreach replacement $replacements {
    if {[allowed $replacement]} {
      dict set chosen $cell $replacement
      break
    }
  }
}

# Swap every banned instance in place, keeping its name and connections
set swapped {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![dict exists $banned_kind $cell]} continue
  if {![dict exists $chosen $cell]} {
    error "kit eco: no allowed replacement for $cell"
  }
  set replacement [dict get $chosen $cell]
  if {![$inst swapMaster [$db findMaster $replacement]]} {
    error "kit eco: [$inst getName] cannot take $replacement"
  }
  dict incr swapped "$cell $replacement"
}
set swap_count [tcl::mathop::+ 0 {*}[dict values $swapped]]
set channel [open $reports/kit_eco_swaps.rpt w]
dict for {pair count} [lsort -stride 2 -index 1 -integer -decreasing $swapped] {
  puts $channel "$pair $count"
}
close $channel
puts "kit eco: swapped $swap_count instances over [dict size $swapped] cells"
measure swapped "banned cells swapped, updated rules"

# Repair slew, capacitance, setup and hold with the banned cells barred
# Setup repair keeps each cell in its flavour, so that no cell moves to SLVT against the leakage budget, and
# keeps the pin order, because a rebuilt cone of logic is no longer a change that the frozen logic allows.
# Hold is repaired to 5 ps, which leaves room for the difference from sign-off's own extraction.
repair_design
source $root_dir/tools/eco_repair_settings.tcl
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_vt_swap -skip_crit_vt_swap -skip_pin_swap
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5
measure repaired "repaired, before legalization"

# Legalize with bounded moves (um)
# Unchanged cells are left free, so that the legalizer can shift neighbours by a few sites to make room.
# With every unchanged cell locked, 4,761 grown or new cells had to go more than 12 rows away, into the
# crowded middle of the row, and detailed routing ended with 2,033 violations.
detailed_placement -max_displacement {10 2} -report_file_name $reports/kit_eco_legalize.rpt
check_placement -verbose

# Count the cells that moved and those that changed master
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} continue
  if {[dict get $places $name] ne [$inst getLocation]} {
    incr moved
  }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
puts "kit eco: $moved cells moved, $resized resized, $added added"

# Remove the wires of every net whose pins changed or moved since the signatures given, and return their names
proc unroute_changed {before} {
  set after [net_signatures]
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
  }
  return $changed
}

# Route the nets without wires, writing the reports under the name given
# Detailed routing takes eight threads, a fixed count so that its result repeats.
proc route_changed {name} {
  global_route -end_incremental -congestion_report_file $::reports/${name}_congestion.rpt
  set_thread_count 8
  detailed_route -output_drc $::reports/${name}_drc.rpt -droute_end_iter 64 -verbose 1
  set_thread_count 4
}

set first_rerouted [unroute_changed $before]
puts "kit eco: [llength $first_rerouted] nets to route again"
route_changed kit_eco_swap

# Repair rounds on the routed wires
# Legalization moved cells and the router laid new wires, which the first repair could only estimate: at
# c1e9770, the routed ECO read 5 pins over the slew limit at SS and setup 17 ps worse than before routing. Each
# round times the routed wires with the updated rules and repairs again, places its new and resized cells with
# the others locked, and routes again only the nets that it changed. A round's own buffers can land on nets that
# the router then lays round a crowded spot, so rounds go on, three at most, while slew misses remain, and
# slew is repaired to 20% under its limit. Repaired to the limit, three rounds left one pin at 373 ps.
set second_resized 0
set second_added 0
set second_rerouted {}
for {set round 1} {$round <= 3} {incr round} {
  extract_for_timing $updated_rules
  measure routed_$round "routed, before round $round"
  if {$round > 1 && [dict get $states routed_$round slew_violations] == 0} break
  set before_round [net_signatures]
  set masters_round [dict create]
  foreach inst [$block getInsts] {
    dict set masters_round [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_design -slew_margin 20
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -skip_vt_swap -skip_crit_vt_swap -skip_pin_swap
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 5
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $masters_round $name] || [dict get $masters_round $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  set round_added [expr {[llength [$block getInsts]] - [dict size $masters_round]}]
  set round_resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_round $name] && [dict get $masters_round $name] ne [[$inst getMaster] getName]} {
      incr round_resized
    }
  }
  set changed [unroute_changed $before_round]
  puts "kit eco: round $round on the routed wires: $round_resized resized, $round_added added, [llength $changed] nets to route again"
  incr second_resized $round_resized
  incr second_added $round_added
  set second_rerouted [lsort -unique [concat $second_rerouted $changed]]
  route_changed kit_eco
}
set rerouted [lsort -unique [concat $first_rerouted $second_rerouted]]

# Route the nets of the router's last violations again from a new global route, at most three times
# The detailed router can stall on a few violations in a crowded spot (75 on the release unit's part bus at
# x = 400 to 460 um in a trial). Their nets are taken up whole, so that the global router gives them new paths.
proc violation_nets {report} {
  set nets {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[string match "net:*" $source]} {
          lappend nets [string map {\\ {}} [string range $source 4 end]]
        }
      }
    }
  }
  close $channel
  return [lsort -unique $nets]
}
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  set nets [violation_nets $reports/kit_eco_drc.rpt]
  if {[llength $nets] == 0} break
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "kit eco: clean-up $attempt: [llength $nets] nets of the last violations to route again"
  route_changed kit_eco
  set rerouted [lsort -unique [concat $rerouted $nets]]
}

# Route the nets of pins still over the slew limit again from a new global route, at most twice
# At eb1a9d2 three two-pin nets between repair buffers 38 um apart were laid over 214 to 231 um, and three
# rounds of repair left their loads at 0.40 to 0.46 ns against the limit of 0.32 ns.
proc slew_nets {} {
  extract_for_timing $::updated_rules
  set_case_analysis 0 [get_ports scan_en]
  set report [file join $::reports kit_eco_slew_violators.rpt]
  report_check_types -max_slew -violators > $report
  unset_case_analysis [get_ports scan_en]
  set nets {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1} {
        lappend nets [get_full_name [get_nets -of_objects $pin]]
      }
    }
  }
  close $channel
  return [lsort -unique $nets]
}
for {set attempt 1} {$attempt <= 2} {incr attempt} {
  set nets [slew_nets]
  if {[llength $nets] == 0} break
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "kit eco: slew $attempt: [llength $nets] nets of pins over the slew limit to route again"
  route_changed kit_eco
  set rerouted [lsort -unique [concat $rerouted $nets]]
}
set rerouted [llength $rerouted]

# Fill the rows again and join the new cells to the supplies
filler_placement $fill_masters
global_connect

# Save the database and the final views
write_db $eco_dir/12_kit_eco.odb.part
file rename -force $eco_dir/12_kit_eco.odb.part $eco_dir/12_kit_eco.odb
set final_dir $eco_dir/final
file mkdir $final_dir
write_def $final_dir/cancan_tre.def
write_verilog -remove_cells [concat $kit_tap_cell $fill_masters] $final_dir/cancan_tre.v
write_verilog -include_pwr_gnd -remove_cells [concat $kit_tap_cell $fill_masters] $final_dir/cancan_tre_pg.v

# Report the ECO on wires extracted by the updated rules
check_antennas -report_file $reports/kit_eco_antenna.rpt
extract_for_timing $updated_rules
measure final "after the ECO, updated rules"
set_case_analysis 0 [get_ports scan_en]
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/kit_eco_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -digits 1 > $reports/kit_eco_hold.rpt
report_wns -digits 1 > $reports/kit_eco_wns.rpt
report_tns -digits 1 >> $reports/kit_eco_wns.rpt
report_worst_slack -min -digits 1 >> $reports/kit_eco_wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout > $reports/kit_eco_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/kit_eco_electrical.rpt
report_design_area > $reports/kit_eco_area.rpt

# Write the summary
set drc_count 0
set channel [open $reports/kit_eco_drc.rpt]
while {[gets $channel line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr drc_count
  }
}
close $channel
set channel [open $reports/kit_eco.rpt w]
foreach out [list stdout $channel] {
  puts $out "Fill cells removed and placed again: $fill_count"
  puts $out "Banned instances swapped: $swap_count"
  puts $out "Cells moved: $moved"
  puts $out "Cells resized: $resized"
  puts $out "Cells added: $added"
  puts $out "Nets rerouted: $rerouted"
  puts $out "Rounds on the routed wires: [expr {$round - 1}], $second_resized resized, $second_added added, [llength $second_rerouted] nets rerouted"
  puts $out "Router violations: $drc_count"
  puts $out ""
  puts $out [format "%-36s %9s %10s %9s %9s %9s %6s %6s %6s %6s %8s" State "Setup SS" "TNS SS" "Setup FF" \
    "Hold SS" "Hold FF" Slew Flops Latch Gates Lowest]
  dict for {tag figures} $states {
    set counts [dict get $figures banned]
    puts $out [format "%-36s %9s %10s %9s %9s %9s %6d %6d %6d %6d %8d" [dict get $figures title] \
      [dict get $figures setup_slow] [dict get $figures tns_slow] [dict get $figures setup_fast] \
      [dict get $figures hold_slow] [dict get $figures hold_fast] [dict get $figures slew_violations] \
      [dict get $counts flop] [dict get $counts latch] [dict get $counts clock_gate] [dict get $counts lowest_drive]]
  }
}
close $channel

# Fail when a banned instance remains
# Router violations and slack are held to the pending list by their own checks, as in the frozen flow.
set remaining [tcl::mathop::+ {*}[dict values [dict get $states final banned]]]
if {$remaining > 0} {
  error "kit eco: $remaining banned instances remain"
}
puts "kit eco: no banned instance remains, $drc_count router violations"
