# Floorplan and scan check
# Holds a floorplan DEF, a placed DEF and the flow settings to the specification's floorplan and scan targets.
# Inputs come from CHECK_FLOORPLAN_DEF, CHECK_PLACED_DEF and CHECK_SETTINGS.

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Run one check, counting a check that cannot run as failed
proc check {name body} {
  puts "checking $name"
  if {[catch {uplevel 1 $body} message]} {
    verdict $name 0 "could not run: $message"
  }
}

# Targets of the specification
set target_aspect 5.0
set target_die_area 98400.0
set target_chains 16
set target_signal_layers {M2 M3 M4 M5 M6 M7}
set target_supply_layer M9
set target_min_channel 10.0
set macro_orientations {R0 MY}

source [file join [file dirname [info script]] kit.tcl]
read_lef $kit_tech_lef
foreach file [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $file
}

# Flow settings
check settings {
  source $::env(CHECK_SETTINGS)
  set die_area [expr {$floorplan_die_width * $floorplan_die_height}]
  verdict settings:outline [expr {abs($floorplan_die_width - $target_aspect * $floorplan_die_height) < 0.054 \
    && $die_area <= $target_die_area}] \
    [format "die %.3f x %.3f um, %.1f um2, aspect %.4f, target %.0f:1 within one site and at most %.0f um2" \
      $floorplan_die_width $floorplan_die_height $die_area [expr {$floorplan_die_width / $floorplan_die_height}] \
      $target_aspect $target_die_area]
  verdict settings:chains [expr {$scan_chain_count == $target_chains}] "scan_chain_count $scan_chain_count"
  verdict settings:channel [expr {$floorplan_min_channel >= $target_min_channel}] \
    "floorplan_min_channel $floorplan_min_channel um"
  set tech [[ord::get_db] getTech]
  lassign [split $routing_signal_layers -] low high
  set layers {}
  for {set level [[$tech findLayer $low] getRoutingLevel]} {$level <= [[$tech findLayer $high] getRoutingLevel]} {incr level} {
    lappend layers [[$tech findRoutingLayer $level] getName]
  }
  verdict settings:layers [expr {$layers eq $target_signal_layers}] "routing_signal_layers $routing_signal_layers"
  set pin_layers [concat $pin_layers_horizontal $pin_layers_vertical]
  set outside [lmap layer $pin_layers {expr {$layer in $target_signal_layers ? [continue] : $layer}}]
  verdict settings:pin_layers [expr {[llength $outside] == 0}] "pin layers $pin_layers"
}

# Outline at the floorplan, and the utilization that the netlist gives in it
# The outline has been fixed since RTL freeze, so the utilization follows the netlist and is only reported.
check outline {
  read_def $::env(CHECK_FLOORPLAN_DEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  verdict outline:aspect [expr {abs($width - $target_aspect * $height) < 0.054}] \
    [format "die %.3f x %.3f um, aspect %.4f, target %.0f:1 within one site" $width $height \
      [expr {$width / $height}] $target_aspect]
  verdict outline:area [expr {$width * $height <= $target_die_area}] \
    [format "die %.1f um2, at most %.0f um2" [expr {$width * $height}] $target_die_area]
  verdict outline:settings [expr {abs($width - $floorplan_die_width) < 1e-6 && abs($height - $floorplan_die_height) < 1e-6}] \
    [format "die %.3f x %.3f um, settings %.3f x %.3f um" $width $height $floorplan_die_width $floorplan_die_height]

  set core ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$core eq ""} {
      set core [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $core x0 y0 x1 y1
      set core [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  lassign $core x0 y0 x1 y1
  set core_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} continue
    if {[string match TAPCELL* [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  puts [format "INFO utilization: %.2f%% of a %.1f x %.1f um core" [expr {100 * $used / $core_area}] \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
}

# Placed design, read afresh
check placed {
  if {[[ord::get_db] getChip] ne "NULL"} {
    odb::dbChip_destroy [[ord::get_db] getChip]
  }
  read_def $::env(CHECK_PLACED_DEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  verdict placed 1 "[llength [$block getInsts]] instances"
}

# Macros: count, orientation, keep-outs and the row
check macros {
  set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
  verdict macros:count [expr {[llength $macros] == 32}] "[llength $macros] macros"
  set wrong {}
  set bare {}
  foreach inst $macros {
    if {[$inst getOrient] ni $macro_orientations} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
    if {[$inst getHalo] eq "NULL"} {
      lappend bare [$inst getName]
    }
  }
  verdict macros:orientation [expr {[llength $wrong] == 0}] "outside $macro_orientations: [llength $wrong] [lrange $wrong 0 3]"
  verdict macros:keepout [expr {[llength $bare] == 0}] "without a halo: [llength $bare] [lrange $bare 0 3]"
  set soft 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      incr soft
    }
  }
  verdict macros:mouths [expr {$soft >= 2}] "$soft soft blockages"

  # Pins face each other across channels, and backs abut
  set columns {}
  foreach inst $macros {
    set box [$inst getBBox]
    dict set columns [$box xMin] [list [$box xMax] [$inst getOrient]]
  }
  set faults {}
  set narrowest ""
  set previous ""
  foreach left [lsort -integer [dict keys $columns]] {
    lassign [dict get $columns $left] right orientation
    if {$previous ne ""} {
      lassign $previous previous_right previous_orientation
      set gap [expr {($left - $previous_right) / double($dbu)}]
      if {$gap > 0.001} {
        if {$previous_orientation ne "MY" || $orientation ne "R0"} {
          lappend faults "channel at [expr {$previous_right / double($dbu)}] between $previous_orientation and $orientation"
        }
        if {$gap < $target_min_channel} {
          lappend faults "channel of $gap um at [expr {$previous_right / double($dbu)}]"
        }
        if {$narrowest eq "" || $gap < $narrowest} {
          set narrowest $gap
        }
      } elseif {$previous_orientation ne "R0" || $orientation ne "MY"} {
        lappend faults "backs at [expr {$left / double($dbu)}] between $previous_orientation and $orientation"
      }
    }
    set previous [list $right $orientation]
  }
  verdict macros:channels [expr {[llength $faults] == 0 && $narrowest ne ""}] \
    "narrowest channel $narrowest um; [llength $faults] faults [lrange $faults 0 3]"
}

# Pin sides by prefix, and signal pins on the signal layers
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
  }
  return none
}
check pins {
  set payload_west ""
  set payload_east ""
  foreach inst [$block getInsts] {
    if {![string match *u_payload* [$inst getName]] || ![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set payload_west [expr {$payload_west eq "" ? [$box xMin] : min($payload_west, [$box xMin])}]
    set payload_east [expr {$payload_east eq "" ? [$box xMax] : max($payload_east, [$box xMax])}]
  }
  set misplaced {}
  set layer_faults {}
  set counts {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$supply ? $layer ne $target_supply_layer : $layer ni $target_signal_layers} {
          lappend layer_faults "$name $layer"
        }
      }
    }
    if {$supply} continue
    set side [pin_side $bterm]
    if {[string match ing_* $name]} {
      set wanted north
    } elseif {[string match egr_* $name]} {
      set wanted south
    } else {
      set wanted west
    }
    dict incr counts $side
    if {$side ne $wanted} {
      lappend misplaced "$name $side"
    } elseif {$wanted ne "west" && $payload_west ne ""} {
      set x [[lindex [$bterm getBPins] 0] getBBox]
      if {[$x xMin] < $payload_west || [$x xMax] > $payload_east} {
        lappend misplaced "$name beside the payload banks"
      }
    }
  }
  verdict pins:sides [expr {[llength $misplaced] == 0}] "$counts; misplaced [llength $misplaced] [lrange $misplaced 0 3]"
  verdict pins:layers [expr {[llength $layer_faults] == 0}] "off their layers [llength $layer_faults] [lrange $layer_faults 0 3]"
}

# Scan chains, traced from each scan input through the flops' scan pins
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
          set next [$inst findITerm A]
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Next link of a chain from a net: a scan input pin or a scan output port, through cells of one input and one output
proc next_link {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        set inputs 0
        set outputs {}
        foreach pin [$inst getITerms] {
          if {[$pin getSigType] ne "SIGNAL"} continue
          if {[$pin isOutputSignal]} {
            lappend outputs $pin
          } elseif {[$pin isInputSignal]} {
            incr inputs
          }
        }
        if {$inputs == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
          lappend further [[lindex $outputs 0] getNet]
        }
      }
    }
    set nets $further
  }
  return {}
}

check chains {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict set flops [$inst getName] 0
    }
  }
  set chains 0
  set faults {}
  set lengths {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set link [next_link [$bterm getNet]]
    set length 0
    set domains {}
    while {[lindex $link 0] eq "flop"} {
      set flop [lindex $link 1]
      if {[dict get $flops [$flop getName]]} {
        lappend faults "[$flop getName] twice"
        break
      }
      dict set flops [$flop getName] 1
      incr length
      set domain [clock_root [$flop findITerm CLK]]
      if {$domain ni $domains} {
        lappend domains $domain
      }
      set link [next_link [[$flop findITerm QN] getNet]]
    }
    if {[lindex $link 0] ne "port"} {
      lappend faults "[$bterm getName] reaches no scan output"
      continue
    }
    if {[llength $domains] != 1} {
      lappend faults "[$bterm getName] crosses domains {$domains}"
    }
    incr chains
    dict lappend lengths [lindex $domains 0] $length
  }
  set unchained 0
  dict for {name seen} $flops {
    if {!$seen} {
      incr unchained
    }
  }
  verdict chains:count [expr {$chains == $target_chains}] "$chains chains of $target_chains"
  verdict chains:domains [expr {[llength $faults] == 0}] "[llength $faults] faults [lrange $faults 0 3]"
  verdict chains:coverage [expr {$unchained == 0 && [dict size $flops] > 0}] \
    "[dict size $flops] scan flops, $unchained on no chain"
  set spread {}
  set balanced 1
  dict for {domain list} $lengths {
    set low [tcl::mathfunc::min {*}$list]
    set high [tcl::mathfunc::max {*}$list]
    lappend spread "$domain [llength $list] chains of $low to $high"
    if {$high - $low > 1} {
      set balanced 0
    }
  }
  verdict chains:balance $balanced [join $spread {, }]
}

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: every check passed"
