// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;
  import scan_chains_pkg::*;

  localparam real PERIOD_NS = 10.0;
  localparam int REPORT_LIMIT = 4;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic scan_en = 1'b1;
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

  // Both clock ports on the scan clock
  always #(PERIOD_NS / 2) clk = ~clk;

  cancan_tre dut (
    .clk, .rst_n, .axil_clk(clk), .axil_rst_n,
    .ing_tvalid, .ing_tready, .ing_tdata, .ing_tlast, .ing_hdr_valid, .ing_hdr_session, .ing_hdr_seq,
    .ing_hdr_len, .ing_hdr_open, .ing_hdr_close,
    .egr_tvalid, .egr_tready, .egr_tdata, .egr_tkeep, .egr_tlast, .egr_session, .egr_seq,
    .axil_awvalid, .axil_awready, .axil_awaddr, .axil_wvalid, .axil_wready, .axil_wdata, .axil_wstrb,
    .axil_bvalid, .axil_bready, .axil_bresp, .axil_arvalid, .axil_arready, .axil_araddr,
    .axil_rvalid, .axil_rready, .axil_rdata, .axil_rresp,
    .scan_en, .scan_in, .scan_out
  );

  function automatic int longest();
    int result = 0;
    foreach (CHAIN_LENGTH[chain]) result = CHAIN_LENGTH[chain] > result ? CHAIN_LENGTH[chain] : result;
    return result;
  endfunction

  localparam int LONGEST = longest();
  localparam int FLUSH = LONGEST;
  localparam int PATTERN = 2 * LONGEST;
  localparam int CYCLES = FLUSH + PATTERN + LONGEST;

  // Bit shifted in at each cycle: zeros to flush, then each chain's own pseudo-random sequence, then zeros
  logic [CHAIN_COUNT-1:0] sent [CYCLES];
  logic [15:0] lfsr [CHAIN_COUNT];

  int compared [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int ones [CHAIN_COUNT];

  initial begin
    automatic int failed = 0;

    // Build the stimulus
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      lfsr[chain] = 16'hACE1 ^ (16'(chain) * 16'h1357);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle < FLUSH || cycle >= FLUSH + PATTERN) begin
          sent[cycle][chain] = 1'b0;
        end else begin
          sent[cycle][chain] = lfsr[chain][0];
          lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
        end
      end
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d cycles at %0.1f ns (flush %0d, pattern %0d, drain %0d)",
             CHAIN_COUNT, LONGEST, CYCLES, PERIOD_NS, FLUSH, PATTERN, LONGEST);

    // Shift: drive at the falling edge, compare each output before the next rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
          automatic int origin = cycle - CHAIN_LENGTH[chain];
          automatic logic expected;
          if (origin < 0) continue;
          expected = sent[origin][chain] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          ones[chain] += sent[origin][chain];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = sent[cycle][chain];
      end
      if (cycle % 1000 == 0) $display("scan shift: cycle %0d", cycle);
    end
    @(negedge clk);

    // Result per chain
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic string verdict = (mismatches[chain] == 0 && compared[chain] > 0) ? "PASS" : "FAIL";
      if (verdict == "FAIL") failed++;
      $display("scan shift: chain %2d  %5d flops  %s  %5d cycles compared (%0d ones), %0d mismatches  %s",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting    " : "non-inverting",
               compared[chain], ones[chain], mismatches[chain], verdict);
    end
    if (failed > 0) begin
      $error("scan shift: FAIL, %0d of %0d chains", failed, CHAIN_COUNT);
    end else begin
      $display("scan shift: PASS, %0d chains", CHAIN_COUNT);
    end
    $finish;
  end

endmodule
