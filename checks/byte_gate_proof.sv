// Byte counter gate proof

module byte_gate_proof (
  input logic        clk,
  input logic        core_rst,
  input logic        scan_en,
  input logic [5:0]  tx_bytes,
  input logic        amount_valid,
  input logic [11:0] amount
);
  `include "tre_resets.svh"

  // SHORT lets the core reset last one cycle, and the proof must then fail
`ifdef SHORT
  localparam int RESET_CYCLES = 1;
`else
  localparam int RESET_CYCLES = CORE_RESET_MIN_CYCLES;
`endif

  // Count the cycles of the core reset so far
  localparam int COUNT_WIDTH = $clog2(RESET_CYCLES + 1);

  logic                   started = 1'b0;
  logic [COUNT_WIDTH-1:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!core_rst) begin
      reset_cycles <= '0;
    end else if (reset_cycles < COUNT_WIDTH'(RESET_CYCLES)) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
  end

  // Start in the core reset, hold each reset for its minimum length and keep scan shift off. The port registers
  // delay the reset without shortening it, and the release unit clears tx_bytes on every edge in reset.
  always_comb begin
    if (!started) begin
      assume (core_rst);
    end
    if (reset_cycles != '0 && !core_rst) begin
      assume (reset_cycles >= COUNT_WIDTH'(RESET_CYCLES));
    end
    if (reset_cycles != '0) begin
      assume (tx_bytes == 6'd0);
    end
    assume (!scan_en);
  end

  // Hold a zero amount whenever the gate is shut, so that a gate held open adds nothing
  always_comb begin
    if (started) begin
      assert (core_rst || amount_valid || amount == 12'd0);
    end
  end
endmodule

// Pass the clock through every gate. The claim reads only registers on clk, so no gated register takes part.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  assign GCLK = CLK;
endmodule

bind tre_csr byte_gate_proof u_byte_gate_proof (
  .clk          (clk),
  .core_rst     (core_rst),
  .scan_en      (scan_en),
  .tx_bytes     (tx_bytes),
  .amount_valid (amount_valid[1]),
  .amount       (amount[1])
);
