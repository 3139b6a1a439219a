# Port and clock crossing slack on the hand-off constraints

set flow_dir [file dirname [file normalize [info script]]]
set build_dir [file normalize $::env(FLOW_BUILD)]
set views_dir $build_dir/views
set corner $::env(VIEWS_CORNER)
source $flow_dir/kit.tcl
source $flow_dir/views_source.tcl

define_corners $corner
foreach file [views_liberty $corner] {
  read_liberty -corner $corner $file
}
read_db $views_database
set ::clock_tree_built 1
read_spef $views_dir/cancan_tre_$corner.spef
read_sdc $views_dir/cancan_tre_func.sdc

# Read the worst end of one report, over all of its path groups
# The report gives one table for each clock group, so the first table is not always the worst.
proc worst_end {arguments} {
  with_output_to_variable text [list report_checks {*}$arguments -format end -digits 1]
  set pattern {^\s*(\S+)\s+(?:\(\S+\)\s+)?[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\((?:MET|VIOLATED)\)}
  set worst {}
  foreach {line end slack} [regexp -all -line -inline $pattern $text] {
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $end]
    }
  }
  if {$worst eq ""} {
    error "views ports: no path for report_checks $arguments\n$text"
  }
  return $worst
}

# Time the register paths between the two clocks
foreach {from to} {clk axil_clk axil_clk clk} {
  set starts [all_registers -clock $from -clock_pins]
  set ends [all_registers -clock $to -data_pins]
  foreach {check delay} {setup max hold min} {
    lassign [worst_end [list -from $starts -to $ends -path_delay $delay]] slack end
    puts [format "views ports: %-5s from %-8s to %-8s slack %7.1f at %s" $check $from $to $slack $end]
  }
}

# Time each port group
set groups {ingress ing_* egress egr_* control axil_* core {rst_n scan_in* scan_out*}}
foreach direction {input output} {
  foreach {group patterns} $groups {
    set ports [get_ports -filter "direction == $direction" $patterns]
    if {![llength $ports]} continue
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      lassign [worst_end [list $side $ports -path_delay $delay]] slack end
      puts [format "views ports: %-5s %-7s %-7s slack %7.1f at %s" $check $group ${direction}s $slack $end]
    }
  }
}
puts "views ports: $corner done"
