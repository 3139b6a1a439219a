# Pins: every pin at its place in the committed pin order

source [file join [file dirname [info script]] setup.tcl]
read_stage 3_taps

# Read the order: pin, edge, layer, order, centre and shape in um
set order_file $flow_dir/pin_order.txt
set order [open $order_file]
set entries {}
while {[gets $order line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 8} {
    error "pins: cannot read line '$line' of $order_file"
  }
  lappend entries $line
}
close $order

# Check the order against the ports, both ways
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set listed [lmap entry $entries {lindex $entry 0}]
set unlisted [lmap port $ports {expr {$port in $listed ? [continue] : $port}}]
set unknown [lmap pin $listed {expr {$pin in $ports ? [continue] : $pin}}]
if {[llength $unlisted] || [llength $unknown] || [llength [lsort -unique $listed]] != [llength $listed]} {
  error "pins: [llength $unlisted] ports not in the order ([lrange $unlisted 0 3]), [llength $unknown] listed pins not ports ([lrange $unknown 0 3])"
}

# Place each pin
set counts {north 0 south 0 west 0 east 0}
foreach entry $entries {
  lassign $entry pin edge layer position x y width height
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list $width $height] -force_to_die_boundary
  dict incr counts $edge
}
puts "Pins: [dict get $counts north] north, [dict get $counts south] south, [dict get $counts west] west from [file tail $order_file]"

save_stage 4_pins
