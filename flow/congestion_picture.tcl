# Picture of global route congestion

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] settings.tcl]
read_lef $kit_tech_lef
foreach file [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $file
}
read_def $::env(PICTURE_DEF)

# Route the guides again with the reserve of the flow
# OpenROAD routes on its own engine here, so the map shows where the rows crowd, not the router's count. It
# stops after three rounds, since each round takes minutes on this block and the hot spots are set by then.
set_routing_layers -signal $routing_signal_layers -clock $routing_clock_layers
foreach {layer share} $::env(PICTURE_RESERVE) {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_iterations 3 -allow_congestion -verbose

# Draw the congestion over the cells
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  lappend options -display_option [list "Layers/[$layer getName]" false]
}
lappend options -display_option [list "Heat Maps/Routing Congestion" true]
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
