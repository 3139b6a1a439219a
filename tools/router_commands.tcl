# Router commands beyond OpenROAD's

# Keep a net on a range of routing layers
proc keep_net_on_layers {net layers} {
  set_net_routing -layers $layers $net
}

# Extract the routed wires for timing from a rules file
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}
