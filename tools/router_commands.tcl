# Router commands beyond OpenROAD's

# Keep a net on a range of routing layers
proc keep_net_on_layers {net layers} {
  set_net_routing -layers $layers $net
}

# Extract the routed wires for timing from a rules file
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Repair setup and hold on the extracted wires of a routed design
# laypnr's repair_routed_timing repairs on wires extracted by the rules given, routes the changed nets, extracts
# again and takes back a round that made timing worse, for at most the rounds given (and the extra rounds that it
# adds where a miss is closing). Slew and capacitance are repaired first where a limit is broken.
proc repair_routed {rules setup_margin hold_margin rounds} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] -setup_margin $setup_margin \
    -hold_margin $hold_margin -rounds $rounds -more_rounds
}
