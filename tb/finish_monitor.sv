// Resolver finish monitor
module tre_finish_monitor #(
  parameter logic [3:0] ST_FIN = 4'd6,
  parameter logic [2:0] FIN_TRANS = 3'd0,
  parameter logic [2:0] FIN_TRANS_WRITE = 3'd1,
  parameter logic [2:0] FIN_HEAD = 3'd2,
  parameter logic [2:0] FIN_FREE = 3'd3,
  parameter logic [2:0] FIN_END = 3'd4
) (
  input logic       clk,
  input logic       core_rst,
  input logic [3:0] state,
  input logic [2:0] fin_step,
  input logic       rl_valid,
  input logic       last_wait,
  input logic       reclaim_valid,
  input logic       pop,
  input logic       items_done,
  input logic       fin_clear
);

  localparam int SHOWN = 20;

  longint cycle = 0;
  longint finish_cycles = 0;
  longint idle_total = 0;
  longint idle_by_step [8];

  function automatic string step_name(logic [2:0] step);
    case (step)
      FIN_TRANS: return "FIN_TRANS";
      FIN_TRANS_WRITE: return "FIN_TRANS_WRITE";
      FIN_HEAD: return "FIN_HEAD";
      FIN_FREE: return "FIN_FREE";
      FIN_END: return "FIN_END";
      default: return $sformatf("step %0d", step);
    endcase
  endfunction

  initial begin
    for (int i = 0; i < 8; i++) begin
      idle_by_step[i] = 0;
    end
  end

  // count finish cycles in which no step has work
  always @(posedge clk) begin
    cycle++;
    if (!core_rst && state == ST_FIN) begin
      finish_cycles++;
      if (!rl_valid && !last_wait && !reclaim_valid && !pop && items_done && fin_clear) begin
        idle_total++;
        idle_by_step[fin_step]++;
        if (idle_total <= SHOWN) begin
          $display("finish idle: %s at clock cycle %0d", step_name(fin_step), cycle);
        end
        if (idle_total == SHOWN + 1) begin
          $display("finish idle: further idle cycles are counted but not shown");
        end
      end
    end
  end

  // print the counts of the known steps, then any other step code that was seen
  final begin
    string steps;
    steps = $sformatf("FIN_TRANS %0d, FIN_TRANS_WRITE %0d, FIN_HEAD %0d, FIN_FREE %0d, FIN_END %0d",
                      idle_by_step[FIN_TRANS], idle_by_step[FIN_TRANS_WRITE], idle_by_step[FIN_HEAD],
                      idle_by_step[FIN_FREE], idle_by_step[FIN_END]);
    for (int i = 0; i < 8; i++) begin
      logic [2:0] step;
      step = 3'(i);
      if (!(step inside {FIN_TRANS, FIN_TRANS_WRITE, FIN_HEAD, FIN_FREE, FIN_END}) && idle_by_step[i] != 0) begin
        steps = {steps, $sformatf(", %s %0d", step_name(step), idle_by_step[i])};
      end
    end
    $display("finish idle: %0d cycles (%s) in %0d finish cycles", idle_total, steps, finish_cycles);
  end

endmodule

// Attach to the resolver, with its own state and step codes
bind tre_resolver tre_finish_monitor #(
  .ST_FIN(ST_FIN), .FIN_TRANS(FIN_TRANS), .FIN_TRANS_WRITE(FIN_TRANS_WRITE), .FIN_HEAD(FIN_HEAD),
  .FIN_FREE(FIN_FREE), .FIN_END(FIN_END)
) u_finish_monitor (
  .clk, .core_rst, .state, .fin_step, .rl_valid, .last_wait, .reclaim_valid, .pop, .items_done, .fin_clear
);
