# The top's reset copy as an older source wrote it, which the current source no longer holds
/^    core_rst <= ~rst_n_port;$/d
