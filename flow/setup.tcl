# Flow setup

set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir [file normalize $::env(FLOW_BUILD)]
source $flow_dir/kit.tcl
source $flow_dir/settings.tcl
set_thread_count 4

# Read the corners, slow for setup and fast for hold
define_corners slow fast
foreach {corner name} {slow SS fast FF} {
  foreach file [kit_liberty $name] {
    read_liberty -corner $corner $file
  }
}

# Read the kit's LEF, for the stage that starts from the netlist
proc read_kit_lef {} {
  read_lef $::kit_tech_lef
  foreach file [concat $::kit_cell_lefs $::kit_macro_lefs] {
    read_lef $file
  }
}

# Read constraints, wire values and layer limits
proc read_constraints {} {
  read_sdc $::root_dir/constraints/func.sdc
  source $::kit_rc_script
  # Give M8 and M9 the extraction rules' resistance, since the kit's wire values leave them at zero.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $::kit_dont_use
}

# Hold back routing capacity for the detailed router, layer by layer
# Every layer keeps 15%. Less on M4 and M6, where the east-west buses overflow east of the link macros,
# cleared the global route overflow but left the setup after the repair ECO 14 to 81 ps worse.
set groute_reserve {M2 0.15 M3 0.15 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
proc reserve_routing_capacity {} {
  foreach {layer share} $::groute_reserve {
    set_global_routing_layer_adjustment $layer $share
  }
}

# Limit routing to the signal layers, once the tracks exist
proc set_layers {} {
  set_routing_layers -signal $::routing_signal_layers -clock $::routing_clock_layers
}

# Load the database of an earlier stage
proc read_stage {stage} {
  puts "Reading stage $stage"
  read_db $::build_dir/$stage.odb
  read_constraints
  set_layers
}

# Save a stage as database and DEF
proc save_stage {stage} {
  puts "Saving stage $stage"
  write_db $::build_dir/$stage.odb.part
  file rename -force $::build_dir/$stage.odb.part $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

# Find macros by master and instance name
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $pattern $name]} {
      lappend found $inst
    }
  }
  return $found
}
