# Useful skew on the routed design

# Each register that still misses setup at SS and has room on its outgoing paths gets its clock later, by a
# chain of buffers in front of its clock pin that the missing registers of one leaf net share. The worst ends
# of the routed design cross the row into the control unit and the resolver's head registers, whose outgoing
# paths have 15 to 340 ps to spare. Hold is then repaired with the scan enable free, because a later capture
# clock shortens the hold of the paths into it, and the changed nets are routed again.

# Margins and the chain cell
# Sign-off's extraction read the context register's paths some 20 ps worse than the router's with a margin of
# 10 ps on both sides, so the clock is moved 25 ps past the miss, and 10 ps is kept out of Q. Ends that only
# nearly miss are left alone: with those within 15 ps of a miss taken as well, the chains of launching and
# capturing registers added up, and the worst slack fell from -21.4 to -68.9 ps. BUFx2 is the lowest buffer
# drive, which the kit update bars, so the chains take BUFx3.
set skew_need_margin 25.0
set skew_room_margin 10.0
set skew_chain_cell BUFx3_ASAP7_75t_L
set skew_chain_limit 8

# Take out the fill, so that the chains and the hold buffers find room
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
  }
}

extract_for_timing $kit_rcx_rules
set before [net_signatures $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set dbu [$block getDbUnitsPerMicron]

# Find the missing registers, their need and their room
# A register with less room than it needs gets what room it has.
set_case_analysis 0 [get_ports scan_en]
set groups [dict create]
set skipped 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack >= 0} continue
  set name [get_full_name $pin]
  if {![regexp {^(.*)/D$} $name -> register]} {
    incr skipped
    continue
  }
  set room 1e9
  foreach output [get_pins -quiet $register/Q*] {
    set paths [find_timing_paths -path_delay max -from $output -group_path_count 1]
    if {[llength $paths]} {
      set room [expr {min($room, [get_property [lindex $paths 0] slack])}]
    }
  }
  set need [expr {-$slack + $skew_need_margin}]
  set room [expr {$room - $skew_room_margin}]
  if {$room <= 0} {
    puts [format "useful skew: %s needs %.1f ps and has no room, left" $register $need]
    incr skipped
    continue
  }
  set clock_pin [get_pins $register/CLK]
  set leaf [get_full_name [get_nets -of_objects $clock_pin]]
  dict lappend groups $leaf [list $clock_pin $need $room]
}
unset_case_analysis [get_ports scan_en]
puts "useful skew: [dict size $groups] leaf nets, $skipped ends left"

# Put a chain in front of each group's clock pins
global_route -start_incremental
set inserted 0
set index 0
dict for {leaf members} $groups {
  set pins [lmap member $members {lindex $member 0}]
  set target [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
  set target [expr {min($target, [tcl::mathfunc::min {*}[lmap member $members {lindex $member 2}]])}]

  # Place the chain at the middle of its pins
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set inst [$block findInst [get_full_name [$pin instance]]]
    lassign [$inst getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set location [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]

  # Add buffers until the pins' arrival has moved by the target, and stop before one would pass the room
  set room [tcl::mathfunc::min {*}[lmap member $members {lindex $member 2}]]
  set start [get_property [lindex $pins 0] arrival_max_rise]
  set moved 0.0
  set step 0.0
  set stages 0
  while {$stages < $skew_chain_limit} {
    if {$stages > 0 && $moved + $step > $room} break
    insert_buffer -buffer_cell $skew_chain_cell -load_pins $pins -location $location \
      -buffer_name skew_${index}_$stages -net_name skew_net_${index}_$stages
    incr stages
    incr inserted
    set now [expr {[get_property [lindex $pins 0] arrival_max_rise] - $start}]
    set step [expr {$now - $moved}]
    set moved $now
    if {$moved >= $target} break
  }
  puts [format "useful skew: %s, %d pins, %d buffers, %.1f of %.1f ps" $leaf [llength $pins] $stages $moved $target]
  incr index
}
puts "useful skew: $inserted buffers inserted"

# Repair hold with the scan enable free, since later capture clocks shorten the hold of the paths into them
repair_timing -hold -hold_margin 5
puts "useful skew: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added in all"

# Legalize the new cells with every unchanged cell locked
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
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

# Remove the wires of every net whose pins changed or moved, and route them again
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
puts "useful skew: $touched nets to route again"
global_route -end_incremental -congestion_report_file $reports/skew_congestion.rpt
detailed_route -output_drc $reports/skew_drc.rpt -droute_end_iter 64 -verbose 1

# Fill the rows again and join the new cells to the supplies
filler_placement $fill_masters
global_connect

