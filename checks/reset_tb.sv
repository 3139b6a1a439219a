// Reset testbench from unknown state
`timescale 1ns/1ps

module reset_tb;

  localparam real CLK_PERIOD_NS = 0.869;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXIL_RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 400;

  // Ports
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic ing_tvalid = 1'b0, ing_tlast = 1'b0, ing_hdr_valid = 1'b0, ing_hdr_open = 1'b0, ing_hdr_close = 1'b0;
  logic [255:0] ing_tdata = '0;
  logic [9:0] ing_hdr_session = '0;
  logic [31:0] ing_hdr_seq = '0;
  logic [11:0] ing_hdr_len = '0;
  logic ing_tready;
  logic egr_tready = 1'b0;
  logic egr_tvalid, egr_tlast;
  logic [255:0] egr_tdata;
  logic [31:0] egr_tkeep;
  logic [9:0] egr_session;
  logic [31:0] egr_seq;
  logic axil_awvalid = 1'b0, axil_wvalid = 1'b0, axil_bready = 1'b0, axil_arvalid = 1'b0, axil_rready = 1'b0;
  logic [11:0] axil_awaddr = '0, axil_araddr = '0;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid;
  logic [1:0] axil_bresp, axil_rresp;
  logic [31:0] axil_rdata;

  // Core clock, and the AXI4-Lite clock at half its rate with rising edges together
  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always @(posedge clk) axil_clk <= ~axil_clk;

  cancan_tre dut (
    .clk, .rst_n, .axil_clk, .axil_rst_n,
    .ing_tvalid, .ing_tready, .ing_tdata, .ing_tlast, .ing_hdr_valid, .ing_hdr_session, .ing_hdr_seq,
    .ing_hdr_len, .ing_hdr_open, .ing_hdr_close,
    .egr_tvalid, .egr_tready, .egr_tdata, .egr_tkeep, .egr_tlast, .egr_session, .egr_seq,
    .axil_awvalid, .axil_awready, .axil_awaddr, .axil_wvalid, .axil_wready, .axil_wdata, .axil_wstrb,
    .axil_bvalid, .axil_bready, .axil_bresp, .axil_arvalid, .axil_arready, .axil_araddr,
    .axil_rvalid, .axil_rready, .axil_rdata, .axil_rresp,
    .scan_en, .scan_in, .scan_out
  );

  // Control outputs, one bit each
  localparam int PORTS = 12;
  string names [PORTS] = '{"ing_tready", "egr_tvalid", "egr_tlast", "axil_awready", "axil_wready", "axil_bvalid",
                           "axil_bresp[0]", "axil_bresp[1]", "axil_arready", "axil_rvalid", "axil_rresp[0]",
                           "axil_rresp[1]"};
  wire [PORTS-1:0] control = {axil_rresp[1], axil_rresp[0], axil_rvalid, axil_arready, axil_bresp[1],
                              axil_bresp[0], axil_bvalid, axil_wready, axil_awready, egr_tlast, egr_tvalid, ing_tready};

  logic [PORTS-1:0] at_start, at_release, at_end;
  int first_unknown [PORTS];
  int unknown_cycles [PORTS];

  function automatic bit unknown(logic value);
    return $isunknown(value);
  endfunction

  function automatic string column(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  initial begin
    automatic int failed = 0;
    automatic int core_edges = 0;
    automatic int axil_edges = 0;

    foreach (first_unknown[port]) first_unknown[port] = -1;

    // Sample before any edge, to see that the run starts from unknown
    #(CLK_PERIOD_NS / 4);
    at_start = control;
    $display("reset: outputs before the first edge %b", at_start);

    // Hold both resets for their minimum lengths at the port
    while (core_edges < CORE_RESET_CYCLES || axil_edges < AXIL_RESET_CYCLES) begin
      @(posedge clk);
      core_edges++;
      if (axil_clk) axil_edges++;
    end
    #(CLK_PERIOD_NS / 4);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    at_release = control;
    $display("reset: released after %0d clk and %0d axil_clk rising edges", core_edges, axil_edges);

    // Watch the outputs through the initialization that follows
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      for (int port = 0; port < PORTS; port++) begin
        if (unknown(control[port])) begin
          unknown_cycles[port]++;
          if (first_unknown[port] < 0) first_unknown[port] = cycle;
        end
      end
      if (cycle % 100 == 0) $display("reset: cycle %0d after release", cycle);
    end
    at_end = control;

    // Value of each port at release and after the watch
    $display("reset: %s%s%s%s%s", column("port", 15), column("start", 8), column("release", 8), column("end", 8),
             "unknown cycles after release");
    for (int port = 0; port < PORTS; port++) begin
      automatic string verdict;
      // A port known before any edge would show that the run did not start from unknown
      if (!unknown(at_start[port])) begin
        verdict = "FAIL: known before any edge";
        failed++;
      end else if (unknown(at_release[port]) || unknown_cycles[port] > 0) begin
        verdict = $sformatf("FAIL: %0d, first at cycle %0d", unknown_cycles[port], first_unknown[port]);
        failed++;
      end else begin
        verdict = "none, PASS";
      end
      $display("reset: %s%s%s%s%s", column(names[port], 15), column($sformatf("%b", at_start[port]), 8),
               column($sformatf("%b", at_release[port]), 8), column($sformatf("%b", at_end[port]), 8), verdict);
    end
    if (failed > 0) begin
      $error("reset: FAIL, %0d of %0d control outputs", failed, PORTS);
    end else begin
      $display("reset: PASS, %0d control outputs known from release through %0d cycles", PORTS, WATCH_CYCLES);
    end
    $finish;
  end

endmodule
