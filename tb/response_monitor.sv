// Lane command response monitor
module tre_response_monitor #(
  parameter int LANES = 4
) (
  input logic                clk,
  input logic                rst_n,
  input logic [LANES-1:0]    cmd_done,
  input tre_pkg::context_t   cmd_context [LANES]
);

  localparam int SHOWN = 20;

  longint cycle = 0;
  longint responses = 0;
  longint nonzero_responses = 0;
  longint stray = 0;

  // count responses, and any other lane's context driven beside one
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (cmd_done[lane]) begin
          responses++;
          if (cmd_context[lane] != '0) nonzero_responses++;
          for (int other = 0; other < LANES; other++) begin
            if (other != lane && cmd_context[other] != '0) begin
              stray++;
              if (stray <= SHOWN) begin
                $display("command response: lane %0d drives context %h beside the response of lane %0d at clock cycle %0d",
                         other, cmd_context[other], lane, cycle);
              end
              if (stray == SHOWN + 1) begin
                $display("command response: further cases are counted but not shown");
              end
            end
          end
        end
      end
    end
  end

  final begin
    $display("command response: %0d contexts beside a response, %0d responses (%0d with a nonzero context)",
             stray, responses, nonzero_responses);
  end

endmodule

bind cancan_tre tre_response_monitor #(
  .LANES (LANES)
) u_response_monitor (
  .clk         (clk),
  .rst_n       (rst_n),
  .cmd_done    (lane_cmd_done),
  .cmd_context (lane_cmd_context)
);
