# Flow settings by stage

# Floorplan
set floorplan_die_width 720.0
set floorplan_die_height 140.13
set floorplan_core_margin 2.16
set floorplan_west_margin 10.0
set floorplan_min_channel 6.0
set floorplan_macro_halo 1.0

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Routing
set routing_signal_layers M1-M9
set routing_clock_layers M4-M7

# Taps
set tap_distance 25

# Scan
set scan_chain_count 8

# Placement
set place_density 0.70
