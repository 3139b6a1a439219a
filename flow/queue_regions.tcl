# Queue regions at the west end

# The chunk manager's reclaim queue and the release unit's chunk queue are wide register files with little
# logic between them and their units, so the placer sets them wherever room is left, and with the pins
# spread over the payload banks they moved to the east end of the row. They are held in the north rows at
# the west end, where the placement with the pin placer's pins set them, while the cells are spread. Held in
# the south rows under the link macros instead, their read muxes crowded the link channel and the global
# route overflow rose sevenfold.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the top of the macro row
set row_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set top [[$inst getBBox] yMax]
  if {$row_top eq "" || $top > $row_top} {
    set row_top $top
  }
}
if {$row_top eq ""} {
  error "queue regions: no macro row"
}

# Collect each queue's registers
set queue_patterns {
  reclaim_queue {^u_chunk_mgr\.reclaim_queue}
  release_chunks {^u_release\.cf_chunk}
}
set queue_members [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict for {queue pattern} $queue_patterns {
    if {[regexp $pattern $name]} {
      dict lappend queue_members $queue $inst
    }
  }
}

# Size each region for its registers at 30% of its area, west to east from the core's edge
set mouth [expr {round(6.0 * $dbu)}]
set bottom [expr {$row_top + $mouth}]
set top [$core yMax]
set queue_fill 0.3
set x [$core xMin]
foreach queue {reclaim_queue release_chunks} {
  if {![dict exists $queue_members $queue]} {
    error "queue regions: no registers of $queue"
  }
  set area 0.0
  foreach inst [dict get $queue_members $queue] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set width [expr {round($area / $queue_fill / ($top - $bottom))}]
  set box [list $x $bottom [expr {$x + $width}] $top]
  set x [expr {$x + $width}]
  set region [odb::dbRegion_create $block ${queue}_region]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region ${queue}_group]
  foreach inst [dict get $queue_members $queue] {
    $group addInst $inst
  }
  puts [format "Queue region %s: %d registers in x %.1f to %.1f, y %.1f to %.1f um" $queue \
    [llength [dict get $queue_members $queue]] [expr {[lindex $box 0] / double($dbu)}] \
    [expr {[lindex $box 2] / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}]]
}
