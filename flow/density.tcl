# Local cell density along the rows

source [file join [file dirname [info script]] kit.tcl]
set bin_width [expr {[info exists ::env(DENSITY_BIN)] ? $::env(DENSITY_BIN) : 10.0}]
set limit [expr {[info exists ::env(DENSITY_LIMIT)] ? $::env(DENSITY_LIMIT) : 0.70}]
set report $::env(DENSITY_REPORT)

proc fail {message} {
  puts "density: FAIL, $message"
  exit 1
}

# Read a database, or a DEF on the kit's LEF
set design $::env(DENSITY_DESIGN)
if {![file readable $design]} {
  fail "no design $design"
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $kit_tech_lef
  foreach file [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $file
  }
  read_def $design
}
set block [ord::get_db_block]
set units [$block getDefUnits]
set bin [expr {round($bin_width * $units)}]
puts "density: $design, bins of $bin_width um along each row, limit [format %.0f [expr {100 * $limit}]]%"

# Sum the row length that each bin offers
# Rows are cut at the macro halos, so a bin at a row end offers less than its width.
set origin_x [[$block getCoreArea] xMin]
array set offered {}
set row_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set row_height [expr {[$box yMax] - $y}]
  for {set index [expr {([$box xMin] - $origin_x) / $bin}]} {$origin_x + $index * $bin < [$box xMax]} {incr index} {
    set low [expr {max([$box xMin], $origin_x + $index * $bin)}]
    set high [expr {min([$box xMax], $origin_x + ($index + 1) * $bin)}]
    set key $y,$index
    if {![info exists offered($key)]} {
      set offered($key) 0
    }
    incr offered($key) [expr {$high - $low}]
  }
  incr row_count
}
if {$row_count == 0} {
  fail "no rows in $design"
}

# Read the cells that the kit update swaps, each with the width that its replacement adds
# The first replacement that the flow does not bar is taken, as the kit update trial does.
array set growth {}
if {[info exists ::env(DENSITY_SWAPS)]} {
  set channel [open $::env(DENSITY_SWAPS)]
  foreach line [split [read $channel] \n] {
    set words [split $line \t]
    if {[llength $words] < 3} continue
    set old_master [[ord::get_db] findMaster [lindex $words 0]]
    if {$old_master eq "NULL"} continue
    foreach name [lindex $words 2] {
      set barred 0
      foreach pattern $kit_dont_use {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      set new_master [[ord::get_db] findMaster $name]
      if {$barred || $new_master eq "NULL"} continue
      set growth([lindex $words 0]) [expr {[$new_master getWidth] - [$old_master getWidth]}]
      break
    }
  }
  close $channel
  puts "density: [array size growth] swapped cells read from $::env(DENSITY_SWAPS)"
}

# Add the width of every cell but fill in the bins that it covers
# Taps and end caps count, since they stay where they are; decoupling and filler cells give way.
array set used {}
array set added {}
array set swapped {}
array set kind {}
set cell_count 0
set swap_count 0
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists kind($name)]} {
    set kind($name) [$master getType]
  }
  if {$kind($name) eq "BLOCK" || ![$inst isPlaced]} continue
  if {$kind($name) eq "CORE_SPACER"} {
    incr fill_count
    continue
  }
  set box [$inst getBBox]
  set y [$box yMin]
  set x_low [$box xMin]
  set x_high [$box xMax]
  if {[info exists growth($name)]} {
    set key $y,[expr {(($x_low + $x_high) / 2 - $origin_x) / $bin}]
    incr added($key) $growth($name)
    incr swapped($key)
    incr swap_count
  }
  for {set index [expr {($x_low - $origin_x) / $bin}]} {$origin_x + $index * $bin < $x_high} {incr index} {
    set key $y,$index
    if {![info exists offered($key)]} {
      fail "cell [$inst getName] at ([expr {$x_low / double($units)}], [expr {$y / double($units)}]) stands on no row"
    }
    set low [expr {max($x_low, $origin_x + $index * $bin)}]
    set high [expr {min($x_high, $origin_x + ($index + 1) * $bin)}]
    if {![info exists used($key)]} {
      set used($key) 0
    }
    incr used($key) [expr {$high - $low}]
  }
  incr cell_count
}
if {$cell_count == 0} {
  fail "no placed cells in $design"
}
puts "density: $row_count rows, $cell_count cells counted, $fill_count fill and decoupling cells left out"

# Take the share of each bin that offers at least half a bin of row
set shares {}
set short_bins 0
set offered_total 0
set used_total 0
foreach key [array names offered] {
  if {$offered($key) < $bin / 2} {
    incr short_bins
    continue
  }
  set share [expr {[info exists used($key)] ? double($used($key)) / $offered($key) : 0.0}]
  lassign [split $key ,] y index
  lappend shares [list $share [expr {($origin_x + $index * $bin) / double($units)}] [expr {$y / double($units)}] \
    [expr {($offered($key) - ([info exists used($key)] ? $used($key) : 0)) / double($units)}] \
    [expr {[info exists added($key)] ? $added($key) / double($units) : 0.0}] \
    [expr {[info exists swapped($key)] ? $swapped($key) : 0}]]
  incr offered_total $offered($key)
  if {[info exists used($key)]} {
    incr used_total $used($key)
  }
}
set shares [lsort -real -decreasing -index 0 $shares]
set bin_count [llength $shares]

# Write the distribution, the bins over the limit by column and band, and the worst bins
set channel [open $report w]
puts $channel [format "design %s" $design]
puts $channel [format "bins %d of %.1f um by one row, %d shorter bins left out" $bin_count $bin_width $short_bins]
puts $channel [format "mean %.1f%%" [expr {100.0 * $used_total / $offered_total}]]
puts $channel "share_percent bins fraction"
for {set step 0} {$step < 10} {incr step} {
  set count 0
  foreach entry $shares {
    set share [lindex $entry 0]
    if {$share >= $step / 10.0 && ($share < ($step + 1) / 10.0 || ($step == 9 && $share <= 1.0))} {
      incr count
    }
  }
  puts $channel [format "%d-%d %d %.4f" [expr {10 * $step}] [expr {10 * $step + 10}] $count [expr {double($count) / $bin_count}]]
}
set over {}
foreach entry $shares {
  if {[lindex $entry 0] > $limit} {
    lappend over $entry
  }
}
puts $channel [format "over_limit %d bins over %.0f%%" [llength $over] [expr {100 * $limit}]]
foreach {label column size} {column 1 50.0 band 2 10.0} {
  array unset counts
  foreach entry $over {
    set start [expr {int([lindex $entry $column] / $size) * $size}]
    incr counts($start)
  }
  foreach start [lsort -real [array names counts]] {
    puts $channel [format "over_limit_%s %.0f-%.0f um %d" $label $start [expr {$start + $size}] $counts($start)]
  }
}

# Count the swaps that the free row length of their bin can take
if {$swap_count > 0} {
  set over_swaps 0
  set short_swaps 0
  set short_count 0
  set added_total 0.0
  foreach entry $shares {
    lassign $entry share x y free extra count
    set added_total [expr {$added_total + $extra}]
    if {$share > $limit} {
      incr over_swaps $count
    }
    if {$extra > $free} {
      incr short_count
      incr short_swaps $count
    }
  }
  puts $channel [format "swaps %d cells, %.1f um of added width" $swap_count $added_total]
  puts $channel [format "swaps_over_limit %d cells in bins over %.0f%%" $over_swaps [expr {100 * $limit}]]
  puts $channel [format "swaps_short %d cells in %d bins whose free row length is less than the added width" \
    $short_swaps $short_count]
}
puts $channel "worst x_um y_um share_percent free_um added_um swaps"
foreach entry [lrange $shares 0 19] {
  lassign $entry share x y free extra count
  puts $channel [format "worst %.1f %.2f %.1f %.2f %.2f %d" $x $y [expr {100 * $share}] $free $extra $count]
}
close $channel

# Fail on a bin over the limit
set worst [lindex $shares 0 0]
puts [format "density: %d bins, mean %.1f%%, worst %.1f%%, %d bins over %.0f%%, report %s" $bin_count \
  [expr {100.0 * $used_total / $offered_total}] [expr {100 * $worst}] [llength $over] [expr {100 * $limit}] $report]
if {[llength $over] > 0} {
  fail "[llength $over] bins over [format %.0f [expr {100 * $limit}]]%"
}
puts "density: PASS"
