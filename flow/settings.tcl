# Flow settings by stage

# Floorplan
# The outline is fixed since RTL freeze, so that the neighbours can place against it: the largest 5:1 die on
# the placement grid within the 98,400 um2 that 62% starting utilization gave at freeze.
set floorplan_die_width 700.65
set floorplan_die_height 140.13
set floorplan_core_margin 2.16
set floorplan_west_margin 10.0
set floorplan_min_channel 10.0
set floorplan_macro_halo 1.0
# The link macros' lowest read pin sits 48 nm above their lower edge, so a stacked pair that abuts leaves
# its wire too close to the macro below; a gap of eight rows gives it room.
set floorplan_stack_gap 2.16

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Routing
set routing_signal_layers M2-M7
set routing_clock_layers M4-M7

# Taps
set tap_distance 25

# Scan
set scan_chain_count 16

# Placement
set place_density 0.55
set place_max_wire_length 150
set lane_config_region_height 30
