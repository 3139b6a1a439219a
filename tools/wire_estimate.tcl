# Wire estimate of the router on global routes
#
# The router prices global routes from the kit's extraction rules once they are named, in place of the layer
# values of the kit's setRC.tcl. Those layer values put the clock arrivals 45 ps late on average, and 12 ps
# apart from one register to the next, against the extracted routed design.
set_extraction_rules_file $::kit_rcx_rules
