# Extraction check of the updated rules

source [file join [file dirname [info script]] .. flow kit.tcl]
set eco_dir [file normalize $::env(ECO_BUILD)]
set rules_before [expr {[info exists ::env(ECO_RULES_BEFORE)] ? $::env(ECO_RULES_BEFORE) : $kit_rcx_rules}]
set rules_after [expr {[info exists ::env(ECO_RULES_AFTER)] ? $::env(ECO_RULES_AFTER) : "$eco_dir/kit/rcx_patterns.rules"}]
set expected {M2 1.08 M3 1.08 M4 1.08 M5 1.05 M6 1.05 M7 1.05}
set tolerance 0.001

read_db $eco_dir/placed/7_place.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Find the band below the macro row, where only cells and the grid lie
set core [$block getCoreArea]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set band_bottom [expr {[$core yMin] + 2 * $dbu}]
set band_top [expr {$band_top - 2 * $dbu}]
set length [expr {10 * $dbu}]
set x_start [expr {([$core xMin] + [$core xMax]) / 2}]
# The vertical wires rise one length from the band's foot, and the horizontal ones stack 2 um apart beside them
if {$band_top - $band_bottom < $length + 2 * $dbu} {
  error "extraction check: no free band below the macros"
}

# Collect the grid's shapes by layer, so that no test wire touches them
set grid_shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![$box isVia]} {
        dict lappend grid_shapes [[$box getTechLayer] getName] $shape
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      dict lappend grid_shapes [[$via getBottomLayer] getName] $shape
      dict lappend grid_shapes [[$via getTopLayer] getName] $shape
    }
  }
}

proc overlaps {layer x0 y0 x1 y1} {
  if {![dict exists $::grid_shapes $layer]} {
    return 0
  }
  foreach shape [dict get $::grid_shapes $layer] {
    lassign $shape a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# Take two-pin signal nets for the test wires
set test_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
    lappend test_nets $net
  }
  if {[llength $test_nets] == [dict size $expected]} break
}

# Draw each wire on a free track of its layer, horizontal ones west of the vertical ones
set horizontal_y $band_bottom
set vertical_x [expr {$x_start + 2 * $length}]
set wires {}
foreach {layer factor} $expected net $test_nets {
  set tech_layer [$tech findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set half [expr {[$tech_layer getWidth] / 2 + [$tech_layer getSpacing]}]
  set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set placed 0
  foreach track $tracks {
    if {$horizontal} {
      if {$track < $horizontal_y} continue
      set box [list $x_start [expr {$track - $half}] [expr {$x_start + $length}] [expr {$track + $half}]]
      set points [list $x_start $track [expr {$x_start + $length}] $track]
    } else {
      if {$track < $vertical_x} continue
      set box [list [expr {$track - $half}] $band_bottom [expr {$track + $half}] [expr {$band_bottom + $length}]]
      set points [list $track $band_bottom $track [expr {$band_bottom + $length}]]
    }
    if {[overlaps $layer {*}$box]} continue
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $tech_layer ROUTED
    $encoder addPoint {*}[lrange $points 0 1]
    $encoder addPoint {*}[lrange $points 2 3]
    $encoder end
    set placed 1
    break
  }
  if {!$placed} {
    error "extraction check: no free track on $layer"
  }
  if {$horizontal} {
    set horizontal_y [expr {$track + 2 * $dbu}]
  } else {
    set vertical_x [expr {$track + 2 * $dbu}]
  }
  lappend wires [$net getName] $layer
  puts [format "extraction check: %s wire on %s at %.3f um" $layer [$net getName] [expr {double($track) / $dbu}]]
}

# Read the total capacitance of each test net from a SPEF file
proc net_capacitance {spef} {
  set names {}
  set totals {}
  set channel [open $spef]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\*[0-9]+)\s+(\S+)$} $line -> index name]} {
      dict set names $index $name
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> net total]} {
      if {[dict exists $names $net]} {
        set net [dict get $names $net]
      }
      dict set totals $net $total
    }
  }
  close $channel
  return $totals
}

# Extract with both rule files
set net_names [dict keys $wires]
foreach {tag rules} [list before $rules_before after $rules_after] {
  puts "extraction check: extracting with $rules"
  extract_parasitics -ext_model_file $rules -allow_connection_faults
  write_spef -nets $net_names $eco_dir/extraction_check_$tag.spef
  set totals($tag) [net_capacitance $eco_dir/extraction_check_$tag.spef]
}

# Compare the ratio on each layer with its factor
set failures 0
set report [open $eco_dir/extraction_check.rpt w]
dict for {name layer} $wires {
  set factor [dict get $expected $layer]
  if {![dict exists $totals(before) $name] || ![dict exists $totals(after) $name]} {
    set line "FAIL $layer $name: not found in the SPEF"
    incr failures
  } else {
    set before [dict get $totals(before) $name]
    set after [dict get $totals(after) $name]
    set ratio [expr {$before > 0 ? $after / $before : 0}]
    set ok [expr {abs($ratio - $factor) <= $tolerance}]
    set line [format "%s %s %s: %.6g before, %.6g after, ratio %.4f, expected %.2f" \
      [expr {$ok ? "PASS" : "FAIL"}] $layer $name $before $after $ratio $factor]
    if {!$ok} {
      incr failures
    }
  }
  puts "extraction check: $line"
  puts $report $line
}
close $report

if {$failures > 0} {
  puts "extraction check: $failures layers failed"
  exit 1
}
puts "extraction check: every layer scaled as expected"
