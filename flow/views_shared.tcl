# Hand-off views shared by the corners

set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir [file normalize $::env(FLOW_BUILD)]
set views_dir $build_dir/views
set work_dir $build_dir/views_work
source $flow_dir/kit.tcl
source $flow_dir/views_source.tcl

# Read the slow corner, at which the port budgets are counted
define_corners SS
set libraries [views_liberty SS]
foreach file $libraries {
  read_liberty -corner SS $file
}
read_db $views_database
set ::clock_tree_built 1

# Extract the wires, so that the budgets count from the extracted clock arrival
puts "views: shared parasitics"
extract_parasitics -ext_model_file $views_rcx_rules
write_spef $work_dir/shared.spef
read_spef $work_dir/shared.spef

# Write the pin order and the abstract
puts "views: pin order"
set pin_order_file $views_dir/cancan_tre_pin_order.txt
source $flow_dir/views_pins.tcl
puts "views: abstract"
write_abstract_lef $views_dir/cancan_tre.lef

# Write the functional constraints as read on the final design
# The written file holds each port budget against a register pin, so it needs none of the procedures that
# the constraints source to find that register.
puts "views: func constraints"
set_mode func
read_sdc $root_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
write_sdc -mode func $views_dir/cancan_tre_func.sdc

# Write the shift constraints, in a scene of their own
# A mode without a scene is not timed, and its port budgets would count from the functional mode's registers.
puts "views: shift constraints"
set_mode shift
define_scene shift_SS -mode shift -liberty $libraries
read_sdc $root_dir/constraints/shift.sdc
set_propagated_clock [all_clocks]
write_sdc -mode shift $views_dir/cancan_tre_shift.sdc
puts "views: shared done"
