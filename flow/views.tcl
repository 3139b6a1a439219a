# Hand-off views of one corner

set flow_dir [file dirname [file normalize [info script]]]
set build_dir [file normalize $::env(FLOW_BUILD)]
set views_dir [file normalize $::env(VIEWS_DIR)]
set model_sdc [file normalize $::env(VIEWS_MODEL_SDC)]
set corner $::env(VIEWS_CORNER)
source $flow_dir/kit.tcl
source $flow_dir/views_source.tcl

# Read this corner's libraries only
# In a session with the slow corner too, the fast model takes the slow corner's minimum period.
define_corners $corner
foreach file [views_liberty $corner] {
  read_liberty -corner $corner $file
}
read_db $views_database
set ::clock_tree_built 1

# Extract the wires and time on the written file
puts "views: $corner parasitics"
extract_parasitics -ext_model_file $views_rcx_rules
write_spef $views_dir/cancan_tre_$corner.spef
read_spef $views_dir/cancan_tre_$corner.spef

# Write the timing model from the written functional constraints without input drivers
puts "views: $corner timing model"
read_sdc $model_sdc
write_timing_model -corner $corner -library_name cancan_tre_$corner -cell_name cancan_tre \
  $views_dir/cancan_tre_$corner.lib
puts "views: $corner done"
