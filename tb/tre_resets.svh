// Minimum reset lengths

// Cycles of clk that rst_n must stay low, counted at the port
localparam int CORE_RESET_MIN_CYCLES = 8;

// Cycles of axil_clk that axil_rst_n must stay low, counted at the port
localparam int AXIL_RESET_MIN_CYCLES = 4;
