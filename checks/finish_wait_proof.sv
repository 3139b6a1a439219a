// Finish wait proof

module finish_wait_proof (
  input logic       clk,
  input logic       core_rst,
  input logic [3:0] state,
  input logic [2:0] fin_step,
  input logic       last_wait,
  input logic       fin_link_valid
);
  localparam logic [3:0] ST_FIN = 4'd6;
  localparam logic [3:0] ST_DROP = 4'd7;
  localparam logic [2:0] FIN_TRANS = 3'd0;
  localparam logic [2:0] FIN_FREE = 3'd3;

  // Start in the core reset. ANYSTART lets the registers start anywhere, and the proof must then fail.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

`ifndef ANYSTART
  always_comb begin
    if (!started) begin
      assume (core_rst);
    end
  end
`endif

  // Wait for the link read only in the read step of the finish
  always_comb begin
    if (started) begin
      assert (!last_wait || (state == ST_FIN && fin_step == FIN_TRANS));
    end
  end

  // Keep the read step busy until its read returns, since it is left only then
  always_comb begin
    if (started && state == ST_FIN && fin_step == FIN_TRANS) begin
      assert (fin_link_valid || last_wait);
    end
    if (started && state == ST_DROP) begin
      assert (fin_step == FIN_FREE);
    end
  end
endmodule

bind tre_resolver finish_wait_proof u_finish_wait_proof (
  .clk       (clk),
  .core_rst  (core_rst),
  .state     (state),
  .fin_step  (fin_step),
  .last_wait (last_wait),
  .fin_link_valid (fin_link_valid)
);
