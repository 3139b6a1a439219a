# Queue regions under the link macros

# The chunk manager's reclaim queue and the release unit's chunk queue are wide register files with few
# connections, so the placer sets them wherever room is left, and with the pins spread they went to the ends
# of the row. Both are read next to the link macros (the reclaim walk and the chain's frees), so they are held
# in the south rows under the link macro pair while the cells are spread, at half the rows' area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the link macro pair
set link_west ""
set link_east ""
set row_bottom ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^u_chunk_mgr\.g_link} [string map {\\ {}} [$inst getName]]]} continue
  set box [$inst getBBox]
  if {$link_west eq "" || [$box xMin] < $link_west} { set link_west [$box xMin] }
  if {$link_east eq "" || [$box xMax] > $link_east} { set link_east [$box xMax] }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set bottom [[$inst getBBox] yMin]
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && ($row_bottom eq "" || $bottom < $row_bottom)} {
    set row_bottom $bottom
  }
}
if {$link_west eq "" || $row_bottom eq ""} {
  error "queue regions: no link macros or no macro row"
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

# Size each region at twice its registers' area, side by side under the pair, the reclaim queue west
set mouth [expr {round(6.0 * $dbu)}]
set bottom [$core yMin]
set top [expr {$row_bottom - $mouth}]
set middle [expr {($link_west + $link_east) / 2}]
set queue_fill 0.5
set x $middle
foreach queue {reclaim_queue release_chunks} side {west east} {
  if {![dict exists $queue_members $queue]} {
    error "queue regions: no registers of $queue"
  }
  set area 0.0
  foreach inst [dict get $queue_members $queue] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set width [expr {round($area / $queue_fill / ($top - $bottom))}]
  if {$side eq "west"} {
    set box [list [expr {$middle - $width}] $bottom $middle $top]
  } else {
    set box [list $middle $bottom [expr {$middle + $width}] $top]
  }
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
