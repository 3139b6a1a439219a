// Lane command response monitor
module tre_response_monitor (
  input logic                clk,
  input logic                core_rst,
  input logic                cmd_done,
  input tre_pkg::context_t   cmd_context
);

  localparam int SHOWN = 20;

  longint cycle = 0;
  longint responses = 0;
  longint nonzero_responses = 0;
  longint stray = 0;

  // count responses, and any context driven between them
  always @(posedge clk) begin
    cycle++;
    if (!core_rst) begin
      if (cmd_done) begin
        responses++;
        if (cmd_context != '0) nonzero_responses++;
      end else if (cmd_context != '0) begin
        stray++;
        if (stray <= SHOWN) begin
          $display("command response: %m drives context %h without done at clock cycle %0d", cmd_context, cycle);
        end
        if (stray == SHOWN + 1) begin
          $display("command response: further cycles are counted but not shown");
        end
      end
    end
  end

  final begin
    $display("command response: %0d cycles with context and no done, %0d responses (%0d with a nonzero context) in %m",
             stray, responses, nonzero_responses);
  end

endmodule

bind tre_lane tre_response_monitor u_response_monitor (
  .clk         (clk),
  .core_rst    (core_rst),
  .cmd_done    (cmd_done),
  .cmd_context (cmd_context)
);
