# Pin order of the block

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_west [$die xMin]
set die_east [$die xMax]
set die_south [$die yMin]
set die_north [$die yMax]

# Give positions in um from the die's lower left corner, as the abstract does
proc um {value origin} {
  format %.3f [expr {($value - $origin) / $::micron}]
}

# Find each signal pin's edge, layer, centre and shape
set pins {}
set faults 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    puts "pin order: $name has [llength $boxes] shapes, not one"
    incr faults
    continue
  }
  set box [lindex $boxes 0]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {$y1 == $die_north} {
    set edge north
    set centre [expr {($x0 + $x1) / 2.0}]
  } elseif {$y0 == $die_south} {
    set edge south
    set centre [expr {($x0 + $x1) / 2.0}]
  } elseif {$x0 == $die_west} {
    set edge west
    set centre [expr {($y0 + $y1) / 2.0}]
  } elseif {$x1 == $die_east} {
    set edge east
    set centre [expr {($y0 + $y1) / 2.0}]
  } else {
    puts "pin order: $name touches no edge of the die"
    incr faults
    continue
  }
  set shape [list [um $x0 $die_west] [um $y0 $die_south] [um $x1 $die_west] [um $y1 $die_south]]
  if {$edge in {north south}} {
    set centre [um $centre $die_west]
  } else {
    set centre [um $centre $die_south]
  }
  lappend pins [list $edge $centre $name [[$box getTechLayer] getName] $shape]
}
if {$faults} {
  error "pin order: $faults pins could not be placed on an edge"
}

# Number the pins along each edge, west to east and south to north
set lines {}
foreach edge {north south west east} {
  set order 0
  foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge centre name layer shape
    incr order
    lappend lines [format "%-22s %-5s %-3s %9s %s %4d" $name $edge $layer $centre $shape $order]
  }
  puts "pin order: $order pins on the $edge edge"
}

# Write the file
set file [open $pin_order_file w]
puts $file "# pin edge layer centre_um x_lo_um y_lo_um x_hi_um y_hi_um order"
puts $file [join $lines \n]
close $file
puts "pin order: [llength $lines] pins in [file tail $pin_order_file]"
