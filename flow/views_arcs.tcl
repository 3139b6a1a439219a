# Timing model arcs against the block's own timing

set flow_dir [file dirname [file normalize [info script]]]
set build_dir [file normalize $::env(FLOW_BUILD)]
set views_dir $build_dir/views
set work_dir $build_dir/views_work
set corner $::env(VIEWS_CORNER)
source $flow_dir/kit.tcl
source $flow_dir/views_source.tcl

set inputs {ing_tvalid ing_hdr_valid ing_hdr_seq[0] ing_tdata[0] egr_tready axil_awvalid axil_wdata[0] axil_araddr[2] rst_n}
set outputs {ing_tready egr_tvalid egr_tdata[0] egr_seq[0] axil_awready axil_rdata[0] axil_bvalid scan_out[0]}

define_corners $corner
foreach file [views_liberty $corner] {
  read_liberty -corner $corner $file
}
read_db $views_database
set ::clock_tree_built 1
read_spef $views_dir/cancan_tre_$corner.spef

# Zero the port delays and uncertainty of the model constraints, so that each path gives its arc
# The model counts its arcs from the clock port, so the reference pins go too.
set source [open $work_dir/model_func.sdc]
set target [open $work_dir/arcs_func.sdc w]
set loads {}
while {[gets $source line] >= 0} {
  if {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{([^\}]+)\}\]} $line -> load port]} {
    dict set loads $port $load
  }
  regsub {^(set_(input|output)_delay) [-0-9.]+ } $line {\1 0 } line
  regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
  regsub {^(set_clock_uncertainty -(setup|hold)) [0-9.]+ } $line {\1 0 } line
  puts $target $line
}
close $source
close $target
read_sdc $work_dir/arcs_func.sdc

# Read one table of a Liberty pin
# Returns the table's second index, its rows, and the clock it is related to.
set library [open $views_dir/cancan_tre_$corner.lib]
set liberty [read $library]
close $library

proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set at $start} {$at < $length} {incr at} {
    set character [string index $text $at]
    if {$character eq "\{"} {
      incr depth
    } elseif {$character eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return $at
      }
    }
  }
  error "views arcs: unbalanced group at $start"
}

proc pin_group {pin} {
  set start [string first "pin(\"$pin\")" $::liberty]
  if {$start < 0} {
    error "views arcs: no pin $pin in the model"
  }
  string range $::liberty $start [group_end $::liberty $start]
}

proc pin_capacitance {pin} {
  if {![regexp {\scapacitance : ([0-9.]+);} [pin_group $pin] -> capacitance]} {
    error "views arcs: no capacitance for $pin in the model"
  }
  return $capacitance
}

proc liberty_table {pin type table} {
  set body [pin_group $pin]
  set found {}
  set at 0
  while {[set at [string first "timing()" $body $at]] >= 0} {
    set timing [string range $body $at [group_end $body $at]]
    incr at [string length $timing]
    if {![regexp "timing_type : $type;" $timing] || [regexp {sdf_cond} $timing]} continue
    regexp {related_pin : "([^"]+)"} $timing -> clock
    if {![regexp "$table\\((\[^)\]+)\\) \\x7b\\s*values\\((\[^;\]+)\\);" $timing -> template values]} continue
    set rows [lmap row [regexp -all -inline {"[^"]+"} $values] {split [string trim $row {"}] ,}]
    regexp "lu_table_template\\($template\\) \\x7b\[^\\x7d\]*index_2\\(\"(\[^\"\]+)\"\\)" $::liberty -> index
    lappend found [list [split $index ,] $rows $clock]
  }
  if {[llength $found] != 1} {
    error "views arcs: $pin has [llength $found] $type $table tables"
  }
  return [lindex $found 0]
}

# Interpolate a table's first row at a value of its second index
proc first_row_at {index rows value} {
  set row [lindex $rows 0]
  for {set i 1} {$i < [llength $index]} {incr i} {
    if {$value <= [lindex $index $i] || $i == [llength $index] - 1} break
  }
  set low [lindex $index $i-1]
  set high [lindex $index $i]
  set share [expr {($value - $low) / ($high - $low)}]
  expr {[lindex $row $i-1] + $share * ([lindex $row $i] - [lindex $row $i-1])}
}

# Read launch, capture, arrival and required times from one path report
proc path_times {arguments} {
  with_output_to_variable text [list report_checks {*}$arguments -format full_clock_expanded -digits 3]
  set edges [regexp -all -inline -line {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $text]
  if {[llength $edges] < 4
      || ![regexp -line {^\s*([-0-9.]+)\s+data arrival time} $text -> arrival]
      || ![regexp -line {^\s*([-0-9.]+)\s+data required time} $text -> required]} {
    error "views arcs: no path for report_checks $arguments\n$text"
  }
  list [lindex $edges 1] [lindex $edges 3] $arrival $required
}

proc arc_from_paths {kind port} {
  set object [get_ports $port]
  switch $kind {
    setup {
      lassign [path_times [list -rise_from $object -path_delay max]] launch capture arrival required
      expr {($arrival - $launch) - ($required - $capture)}
    }
    hold {
      lassign [path_times [list -rise_from $object -path_delay min]] launch capture arrival required
      expr {($required - $capture) - ($arrival - $launch)}
    }
    output {
      lassign [path_times [list -rise_to $object -path_delay max]] launch capture arrival required
      expr {$arrival - $launch}
    }
  }
}

proc arcs_of_block {} {
  set arcs {}
  foreach port $::inputs {
    dict set arcs setup $port [arc_from_paths setup $port]
    dict set arcs hold $port [arc_from_paths hold $port]
  }
  foreach port $::outputs {
    dict set arcs output $port [arc_from_paths output $port]
  }
  return $arcs
}

# Time the block with its derates, then without them
puts "views arcs: $corner paths with derates"
set derated [arcs_of_block]
puts "views arcs: $corner paths without derates"
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */fakeram*]
set plain [arcs_of_block]

# Print each arc of the model beside the paths
proc report_arc {kind port model} {
  set with [dict get $::derated $kind $port]
  set without [dict get $::plain $kind $port]
  puts [format "views arcs: %-6s %-15s model %8.1f  derated %8.1f (%+6.1f)  plain %8.1f (%+6.1f)" \
    $kind $port $model $with [expr {$model - $with}] $without [expr {$model - $without}]]
}

foreach port $inputs {
  lassign [liberty_table $port setup_rising rise_constraint] index rows clock
  report_arc setup $port [lindex $rows 0 0]
  lassign [liberty_table $port hold_rising rise_constraint] index rows clock
  report_arc hold $port [lindex $rows 0 0]
}
# The model's load tables start at the port's own capacitance, the wire inside the block, so the load of the
# constraints is added to it.
foreach port $outputs {
  lassign [liberty_table $port rising_edge cell_rise] index rows clock
  set load [expr {[pin_capacitance $port] + [dict get $loads $port]}]
  report_arc output $port [first_row_at $index $rows $load]
}
puts "views arcs: $corner done"
