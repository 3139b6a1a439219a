current_design cancan_tre
create_clock -name clk -period 10000.0000 [get_ports {clk}]
read_sdc ../../../constraints/common.sdc
