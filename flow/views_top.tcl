# Timing model in a top of one instance

set build_dir [file normalize $::env(FLOW_BUILD)]
set views_dir $build_dir/views
set work_dir $build_dir/views_work
set corner $::env(VIEWS_CORNER)

# Write a top that joins four ports of the block to its own
set netlist [open $work_dir/top.v w]
puts $netlist "module top (clk, axil_clk, ing_tvalid, egr_tvalid);
  input clk;
  input axil_clk;
  input ing_tvalid;
  output egr_tvalid;
  cancan_tre u_block (.clk(clk), .axil_clk(axil_clk), .ing_tvalid(ing_tvalid), .egr_tvalid(egr_tvalid));
endmodule"
close $netlist

read_liberty $views_dir/cancan_tre_$corner.lib
read_verilog $work_dir/top.v
link_design top

create_clock -name clk -period 869 [get_ports clk]
create_clock -name axil_clk -period 1738 [get_ports axil_clk]
set_input_delay 0 -clock clk [get_ports ing_tvalid]
set_output_delay 0 -clock clk [get_ports egr_tvalid]
set_load 4.0 [get_ports egr_tvalid]

# Read the clock-to-output delay and the setup need of one path each
proc report_top {state} {
  with_output_to_variable text {report_checks -to [get_ports egr_tvalid] -rise_to [get_ports egr_tvalid] -digits 1}
  if {![regexp -line {^\s*([-0-9.]+)\s+data arrival time} $text -> output]} {
    error "views top: no path to egr_tvalid\n$text"
  }
  with_output_to_variable text {report_checks -from [get_ports ing_tvalid] -digits 1}
  if {![regexp -line {^\s*([-0-9.]+)\s+slack} $text -> slack]} {
    error "views top: no path from ing_tvalid\n$text"
  }
  puts [format "views top: %-30s clk to egr_tvalid %7.1f  ing_tvalid setup slack %7.1f" $state $output $slack]
}

report_top "ideal clocks"
set_propagated_clock [all_clocks]
report_top "propagated clocks"
set_timing_derate -cell_delay -late 1.05 [get_lib_cells cancan_tre_$corner/cancan_tre]
set_timing_derate -cell_delay -early 0.95 [get_lib_cells cancan_tre_$corner/cancan_tre]
report_top "propagated, cell delay derated"
