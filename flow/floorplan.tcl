# Floorplan: outline, macro row and keep-outs

source [file join [file dirname [info script]] setup.tcl]
read_kit_lef
read_verilog $::env(FLOW_NETLIST)
link_design cancan_tre
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the synthesized cells and the macros for the record
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Take the fixed outline, and fail where it leaves the placement grid
set site ""
foreach library [[ord::get_db] getLibs] {
  if {$site eq ""} {
    set site [$library findSite $kit_site]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set margin $floorplan_core_margin
set die_width $floorplan_die_width
set die_height $floorplan_die_height
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set site_count [expr {int(round($core_width / $site_width))}]
set row_count [expr {int(round($core_height / $row_height))}]
if {abs($site_count * $site_width - $core_width) > 1e-6 || abs($row_count * $row_height - $core_height) > 1e-6} {
  error [format "floorplan: a core of %.3f x %.3f um is not whole sites of %.3f um and rows of %.3f um" \
    $core_width $core_height $site_width $row_height]
}
puts [format "Cells: %d, %.1f um2; macros: %.1f um2" $cell_count $cell_area $macro_area]
puts [format "Die: %.3f x %.3f um, %.1f um2, aspect %.4f" $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
puts [format "Core: %.3f x %.3f um (%d rows of %d sites), %.1f um2, utilization %.1f%%" \
  $core_width $core_height $row_count $site_count [expr {$core_width * $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_tracks_script
set_layers

# Collect the macros by unit, failing on any that the queries miss
set ram_wide fakeram_256x128
set ram_narrow fakeram7_256x32
set macro_total [llength [find_macros $ram_wide .*]]
incr macro_total [llength [find_macros $ram_narrow .*]]

proc macro_by_name {master pattern} {
  set found [find_macros $master $pattern]
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc lane_column {lane role} {
  macro_by_name $::ram_wide "^g_lane\\\[$lane\\\]\\.u_lane\\.u_${role}\\.u_macro\$"
}

proc bank_column {bank half} {
  macro_by_name $::ram_wide "^u_payload\\.g_bank\\\[$bank\\\]\\.u_ram_${half}\\.u_macro\$"
}

proc link_macro {bank} {
  macro_by_name $::ram_narrow "^u_chunk_mgr\\.g_link\\\[$bank\\\]\\.u_link_ram\\.u_macro\$"
}

# List the row as pairs of columns, west to east; a column holds its macros north to south
# Each lane keeps its two interval macros across one channel, and two lanes share the channel of their contexts.
proc lane_pairs {first second} {
  list \
    [list [list [lane_column $first ivl_ram_lo]] [list [lane_column $first ivl_ram_hi]]] \
    [list [list [lane_column $first ctx_ram]] [list [lane_column $second ctx_ram]]] \
    [list [list [lane_column $second ivl_ram_lo]] [list [lane_column $second ivl_ram_hi]]]
}
proc bank_pair {bank} {
  list [list [bank_column $bank lo]] [list [bank_column $bank hi]]
}
set pairs {}
lappend pairs {*}[lane_pairs 0 1]
# Even banks hold word 0 of a chunk and odd banks word 1, so each half of the row sees one write word
# and one release read word. The banks of chunk[1:0] = 0 stand next to the link macros.
foreach bank {6 4 2 0} {
  lappend pairs [bank_pair $bank]
}
lappend pairs [list [list [link_macro 0] [link_macro 1]] [list [link_macro 2] [link_macro 3]]]
foreach bank {1 3 5 7} {
  lappend pairs [bank_pair $bank]
}
lappend pairs {*}[lane_pairs 2 3]

set placed_total 0
foreach pair $pairs {
  foreach column $pair {
    incr placed_total [llength $column]
  }
}
if {$placed_total != $macro_total} {
  error "floorplan: the row holds $placed_total macros, the netlist has $macro_total"
}

# Work out the channel width from the core width
proc column_width {column} {
  set width 0
  foreach inst $column {
    set width [expr {max($width, [[$inst getMaster] getWidth])}]
  }
  return [expr {$width / double($::dbu)}]
}
set macro_row_width 0.0
foreach pair $pairs {
  foreach column $pair {
    set macro_row_width [expr {$macro_row_width + [column_width $column]}]
  }
}
set channel_count [llength $pairs]
set channel [expr {($core_width - $floorplan_west_margin - $macro_row_width) / $channel_count}]
set channel [expr {floor($channel / $site_width) * $site_width}]
puts [format "Macro row: %d macros, %.2f um of macros, %d channels of %.3f um, west margin %.1f um" \
  $macro_total $macro_row_width $channel_count $channel $floorplan_west_margin]
if {$channel < $floorplan_min_channel} {
  error [format "floorplan: the macro row does not fit, channels of %.3f um are below %.1f um (core %.1f um wide, row needs %.1f um)" \
    $channel $floorplan_min_channel $core_width \
    [expr {$floorplan_west_margin + $macro_row_width + $channel_count * $floorplan_min_channel}]]
}

# Centre the row in height, on a grid that both the rows and the macros' M4 pins follow
set align 2.16
set column_height 0.0
foreach inst [lindex $pairs 0 0] {
  set column_height [expr {$column_height + [[$inst getMaster] getHeight] / double($dbu)}]
}
set row_y [expr {$margin + round(($core_height - $column_height) / 2 / $align) * $align}]

# Place each pair, pins facing across its channel, backs against the neighbouring pairs
set x [expr {$margin + $floorplan_west_margin}]
set channels {}
set pair_spans {}
foreach pair $pairs {
  lassign $pair west east
  set pair_west $x
  foreach column [list $west $east] orientation {MY R0} {
    set y [expr {$row_y + $column_height}]
    foreach inst $column {
      set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
      set y [expr {$y - $height}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
      $inst setPlacementStatus FIRM
      set y [expr {$y - $floorplan_stack_gap}]
    }
    set x [expr {$x + [column_width $column]}]
    if {$orientation eq "MY"} {
      lappend channels [list $x [expr {$x + $channel}]]
      set x [expr {$x + $channel}]
    }
  }
  lappend pair_spans [list $pair_west $x]
}
puts [format "Macro row from x %.3f to %.3f, y %.3f to %.3f" \
  [expr {$margin + $floorplan_west_margin}] $x $row_y [expr {$row_y + $column_height}]]

# Keep rows and cells off the macros' edges
set halo [expr {round($floorplan_macro_halo * $dbu)}]
foreach pair $pairs {
  foreach column $pair {
    foreach inst $column {
      $inst setHalo $halo $halo $halo $halo 0
    }
  }
}

# Cover each channel mouth with a soft blockage, so that unrelated logic stays out of the channels
set mouth 6.0
foreach span $channels {
  lassign $span left right
  foreach {bottom top} [list [expr {$row_y - $mouth}] $row_y [expr {$row_y + $column_height}] [expr {$row_y + $column_height + $mouth}]] {
    set blockage [odb::dbBlockage_create $block \
      [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
  }
}

# Record the figures for the later stages and the checks
set report [open $build_dir/floorplan.rpt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "cell_count %d" $cell_count]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_width_um %.3f" $core_width]
puts $report [format "core_height_um %.3f" $core_height]
puts $report [format "utilization %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "channel_um %.3f" $channel]
puts $report [format "row_bottom_um %.3f" $row_y]
puts $report [format "row_top_um %.3f" [expr {$row_y + $column_height}]]
puts $report [format "payload_west_um %.3f" [lindex $pair_spans 3 0]]
puts $report [format "payload_east_um %.3f" [lindex $pair_spans 11 1]]
puts $report "channels [lmap span $channels {lmap edge $span {format %.3f $edge}}]"
close $report

save_stage 2_floorplan
