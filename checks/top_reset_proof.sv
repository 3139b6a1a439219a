// Top reset proof

module top_reset_proof (
  input logic clk,
  input logic rst_n
);
  `include "tre_resets.svh"

  // The top as written and its copy without its own core reset, with every unit cut out. The script makes the
  // units' outputs free, and the assumptions below tie the ones that the reset logic reads.
  cancan_tre original (
    .clk   (clk),
    .rst_n (rst_n)
  );

  cancan_tre_unreset unreset (
    .clk   (clk),
    .rst_n (rst_n)
  );

  // SHORT lets the core reset last one cycle, and the proof must then fail
`ifdef SHORT
  localparam int RESET_CYCLES = 1;
`else
  localparam int RESET_CYCLES = CORE_RESET_MIN_CYCLES;
`endif

  // Count the cycles of the core reset so far
  localparam int COUNT_WIDTH = $clog2(RESET_CYCLES + 1);

  logic                   started = 1'b0;
  logic                   reset_before = 1'b0;
  logic [COUNT_WIDTH-1:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_before <= original.core_rst;
    if (!original.core_rst) begin
      reset_cycles <= '0;
    end else if (reset_cycles < COUNT_WIDTH'(RESET_CYCLES)) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
  end

  // Start in the core reset and hold it for its minimum length. The port register delays the reset without
  // shortening it.
  always_comb begin
    if (!started) begin
      assume (original.core_rst);
    end
    if (reset_cycles != '0 && !original.core_rst) begin
      assume (reset_cycles >= COUNT_WIDTH'(RESET_CYCLES));
    end
  end

  // Feed both copies the same unit outputs
  always_comb begin
    assume (unreset.chunks_ready == original.chunks_ready);
    assume (unreset.lane_ready == original.lane_ready);
    assume (unreset.lane_deciding == original.lane_deciding);
  end

  // The chunk manager's init_done and the lanes' ready and stage 2 flags are registers that their unit clears on
  // every edge of its own core reset copy, which has the timing of the top's.
  always_comb begin
    if (reset_before) begin
      assume (!original.chunks_ready);
      assume (original.lane_ready == '0);
      assume (original.lane_deciding == '0);
    end
  end

  // Give the units the same ready flag and lane order whenever they can read them. From the second cycle of a
  // core reset every reader holds its own reset, which keeps its ready port, access and stage 2 low.
  always_comb begin
    if (started && !(original.core_rst && reset_before)) begin
      assert (unreset.init_done == original.init_done);
      assert (unreset.lane_hold == original.lane_hold);
    end
  end

  // Keep the lane order registers equal as well, which the induction needs. SHORT leaves this out, so that its
  // failure shows at the units' inputs.
`ifndef SHORT
  always_comb begin
    if (started && !(original.core_rst && reset_before)) begin
      for (int i = 0; i < 4; i++) begin
        assert (unreset.lane_older[i] == original.lane_older[i]);
      end
    end
  end
`endif
endmodule
