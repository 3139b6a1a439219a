current_design cancan_tre
create_clock -name clk -period 869.0000 [get_ports {clk}]
source /opt/signoff/sdc.tcl
set_input_delay 350.0000 {*}[at_mean_arrival clk] -max [get_ports {ing_tvalid}]
