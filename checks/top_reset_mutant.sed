# The top's own core reset copy held at 0
s/^  logic core_rst;$/  wire core_rst = 1'b0;/
/^    core_rst <= !rst_n_port;$/d
