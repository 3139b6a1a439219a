# Clock arrival at the registers and memories, at one corner

set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/kit.tcl
source $root_dir/flow/settings.tcl
set_thread_count 4

set corner $::env(CHECK_CORNER)
set database $::env(CHECK_DATABASE)
set limit $::env(CHECK_SKEW_LIMIT)
set output $::env(CHECK_OUTPUT)
if {![file exists $database]} {
  puts "clock tree: FAIL, no database $database"
  exit 1
}

# Read this corner alone, so that every arrival belongs to it
puts "clock tree: reading $database at $corner"
foreach file [kit_liberty $corner] {
  read_liberty $file
}
read_db $database
set ::clock_tree_built 1
read_sdc $root_dir/constraints/func.sdc
source $kit_rc_script
set_routing_layers -signal $routing_signal_layers -clock $routing_clock_layers

# Take the nominal arrival at this corner, so drop the variation derates
unset_timing_derate
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

# Plant the bad case's fault: a chain of buffers in front of one port register's clock pin
proc delay_clock_pin {pin count} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set net [$iterm getNet]
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] clock_fault_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_fault_net_$index]
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
  estimate_parasitics -placement
  puts "clock tree: fault, $count buffers in front of [get_full_name $pin]"
}

# Register and memory clock pins, by clock
set sinks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} continue
  set kind [expr {[$master isBlock] ? "memory" : "register"}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set pin [sta::db_to_sta_pin $iterm]
    if {$pin eq "NULL" || ![get_property $pin is_register_clock]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      puts "clock tree: FAIL, [get_full_name $pin] has [llength $clocks] clocks"
      exit 1
    }
    dict set sinks [get_full_name $pin] [list $kind [get_name [lindex $clocks 0]]]
  }
}
puts "clock tree: [dict size $sinks] register and memory clock pins at $corner"

# Clock pin of the register behind a data pin
proc clock_pin_of {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  foreach iterm [$inst getITerms] {
    set candidate [sta::db_to_sta_pin $iterm]
    if {$candidate ne "NULL" && [dict exists $::sinks [get_full_name $candidate]]} {
      return [get_full_name $candidate]
    }
  }
  return ""
}

# Port registers of an edge: those that take its inputs and those that drive its outputs
proc port_registers {pattern} {
  set inputs {}
  set outputs {}
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set found {}
  set pins {}
  if {[llength $inputs] > 0} {
    lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat]
  }
  if {[llength $outputs] > 0} {
    lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set clock_pin [clock_pin_of $pin]
    if {$clock_pin ne ""} {
      dict set found $clock_pin 1
    }
  }
  return [dict keys $found]
}

# Control registers: every axil_clk register, and the clk registers joined to them by a path
proc crossing_registers {axil_pins} {
  set outputs {}
  set inputs {}
  foreach name $axil_pins {
    set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      set pin [sta::db_to_sta_pin $iterm]
      if {[$iterm isOutputSignal]} {
        lappend outputs $pin
      } elseif {[get_property $pin direction] eq "input" && ![get_property $pin is_register_clock]} {
        lappend inputs $pin
      }
    }
  }
  set found {}
  foreach pin [concat [get_fanout -from $outputs -endpoints_only -flat] [get_fanin -to $inputs -startpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    set clock_pin [clock_pin_of $pin]
    if {$clock_pin ne "" && [dict get $::sinks $clock_pin] eq {register clk}} {
      dict set found $clock_pin 1
    }
  }
  return [dict keys $found]
}

set groups [dict create]
dict for {pin info} $sinks {
  dict lappend groups [join $info " "] $pin
}
dict set groups "control axil_clk" [dict get $groups "register axil_clk"]
dict set groups "control clk" [crossing_registers [dict get $groups "register axil_clk"]]
dict set groups "north ports" [port_registers ing_*]
dict set groups "south ports" [port_registers egr_*]

if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
  lassign $::env(CHECK_FAULT) group count
  delay_clock_pin [get_pins [lindex [dict get $groups $group] 0]] $count
}

# Arrival of the rising clock edge at each pin (ps)
set report [open $output w]
puts $report "# pin clock arrival_ps at $corner"
set arrival {}
dict for {pin info} $sinks {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value] || $value > 1e6} {
    puts "clock tree: FAIL, no clock arrival at $pin"
    exit 1
  }
  dict set arrival $pin $value
  puts $report "$pin [lindex $info 1] [format %.1f $value]"
}
close $report

# Figures by group
proc figures {pins} {
  set values [lmap pin $pins {dict get $::arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set deviation 0.0
  foreach value $values {
    set deviation [expr {max($deviation, abs($value - $mean))}]
  }
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean $deviation
}

puts [format "clock tree: %-22s %6s %8s %8s %8s %10s" group pins min max mean "off mean"]
set failed 0
foreach group [lsort [dict keys $groups]] {
  set pins [dict get $groups $group]
  if {[llength $pins] == 0} {
    puts "clock tree: FAIL, group $group is empty"
    incr failed
    continue
  }
  lassign [figures $pins] low high mean deviation
  dict set means $group $mean
  set verdict ""
  if {$group in {"north ports" "south ports"}} {
    set verdict [expr {$deviation <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failed
    }
  }
  puts [format "clock tree: %-22s %6d %8.1f %8.1f %8.1f %10.1f  %s" $group [llength $pins] $low $high $mean $deviation $verdict]
}

# The AXI4-Lite tree must match the core tree at the control registers
set offset [expr {[dict get $means "control axil_clk"] - [dict get $means "control clk"]}]
set verdict [expr {abs($offset) <= $limit ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  incr failed
}
puts [format "clock tree: axil_clk against clk at the control registers %+.1f ps  %s" $offset $verdict]

if {$failed > 0} {
  puts "clock tree: FAIL at $corner, $failed figures beyond $limit ps"
  exit 1
}
puts "clock tree: PASS at $corner, within $limit ps"
