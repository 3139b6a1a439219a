// Resolver stall monitor
module tre_stall_monitor #(
  parameter logic [3:0] ST_FIRST = 4'd2,
  parameter logic [3:0] ST_WALK = 4'd3,
  parameter logic [3:0] ST_RUN = 4'd4,
  parameter logic [3:0] ST_MERGE = 4'd5,
  parameter logic [3:0] ST_FIN = 4'd6,
  parameter logic [3:0] ST_DROP = 4'd7,
  parameter logic [3:0] ST_SIZE = 4'd8,
  parameter logic [2:0] FIN_TRANS = 3'd0,
  parameter logic [2:0] FIN_TRANS_WRITE = 3'd1,
  parameter logic [2:0] FIN_HEAD = 3'd2,
  parameter logic [2:0] FIN_FREE = 3'd3,
  parameter logic [1:0] RES_IDLE = 2'd0,
  parameter logic [1:0] FIRST_AFTER = 2'd1,
  parameter logic [1:0] FIRST_HEAD = 2'd2,
  parameter logic [1:0] FIRST_INSIDE = 2'd3,
  parameter logic [1:0] MG_WRITE = 2'd2
) (
  input logic       clk,
  input logic       core_rst,
  input logic       head_valid,
  input logic [3:0] state,
  input logic       head_releases,
  input logic       word_valid,
  input logic       word_ready,
  input logic       slot_step,
  input logic       pop,
  input logic       data_ready,
  input logic       items_done,
  input logic [5:0] slot_pos,
  input logic [5:0] cur_pos,
  input logic       advance,
  input logic       run_merge,
  input logic       run_to_fin,
  input logic [1:0] first_case,
  input logic [2:0] fin_step,
  input logic [1:0] merge_phase,
  input logic       nxt_valid,
  input logic [1:0] res_state,
  input logic       res_need,
  input logic       ahead_gap,
  input logic       ahead_starts,
  input logic       alloc_valid,
  input logic       rl_valid,
  input logic       rl_grant,
  input logic       rr_valid,
  input logic       rr_grant,
  input logic       chunk_ready,
  input logic       desc_pending,
  input logic       desc_ready,
  input logic       cur_push,
  input logic       end_ready
);

  // causes, in the order of the table
  typedef enum int {
    WORK, APPEND_TAIL, MERGE, BANK_CONFLICT, WALK, HEAD_READ, JOIN_SETUP, CHAIN_READ, NEXT_LATE, ALLOCATION,
    LINK_BUSY, POSITION_STEP, FINISH_LINK, FINISH_FREE, FINISH, RELEASE, OTHER, WORDS, NO_DECISION, IDLE,
    CAUSES
  } cause_t;

  string names [CAUSES] = '{
    "working", "append tail read", "merge of a shared word", "payload bank conflict", "chain walk",
    "head link read", "join set-up", "held chunk link read", "next chunk one cycle late", "chunk allocation",
    "link bank taken", "position step without a word", "finish link steps", "finish frees",
    "finish step without link work", "release back-pressure", "other", "waiting for words",
    "waiting for a decision", "idle"
  };

  function automatic cause_t release_wait();
    if ((desc_pending && !desc_ready) || (cur_push && !chunk_ready) || (head_releases && !end_ready)) begin
      return RELEASE;
    end
    return FINISH;
  endfunction

  // the run holds its slot at the end of a position until the next chunk is known
  function automatic cause_t next_chunk();
    if (res_state != RES_IDLE || (res_need && !ahead_gap && !ahead_starts)) begin
      return CHAIN_READ;
    end
    if (res_need && ahead_gap && !alloc_valid) begin
      return ALLOCATION;
    end
    return NEXT_LATE;
  endfunction

  function automatic cause_t held_slot();
    if (!nxt_valid) begin
      return next_chunk();
    end
    if (head_releases && !chunk_ready) begin
      return RELEASE;
    end
    if (!data_ready) begin
      return WORDS;
    end
    return OTHER;
  endfunction

  function automatic cause_t cause_of();
    if (!head_valid) begin
      return word_valid ? NO_DECISION : IDLE;
    end
    if (word_ready || slot_step) begin
      return WORK;
    end
    if (rl_valid && !rl_grant) begin
      return LINK_BUSY;
    end
    if (rr_valid && !rr_grant) begin
      return BANK_CONFLICT;
    end
    case (state)
      ST_SIZE: begin
        return JOIN_SETUP;
      end
      ST_FIRST: begin
        case (first_case)
          FIRST_AFTER: return APPEND_TAIL;
          FIRST_INSIDE: return WALK;
          FIRST_HEAD: return HEAD_READ;
          default: return JOIN_SETUP;
        endcase
      end
      ST_WALK: begin
        return WALK;
      end
      ST_MERGE: begin
        return (merge_phase == MG_WRITE) ? held_slot() : MERGE;
      end
      ST_RUN: begin
        if (run_merge) begin
          return MERGE;
        end
        if (run_to_fin) begin
          return items_done ? release_wait() : WORDS;
        end
        if (slot_pos != cur_pos) begin
          return advance ? POSITION_STEP : held_slot();
        end
        if (!data_ready) begin
          return WORDS;
        end
        return held_slot();
      end
      ST_FIN: begin
        if (fin_step == FIN_FREE) begin
          return FINISH_FREE;
        end
        if (fin_step == FIN_TRANS || fin_step == FIN_TRANS_WRITE || (fin_step == FIN_HEAD && rl_valid)) begin
          return FINISH_LINK;
        end
        return items_done ? release_wait() : WORDS;
      end
      ST_DROP: begin
        return WORDS;
      end
      default: begin
        return OTHER;
      end
    endcase
  endfunction

  // Write a line only when the cause or the waiting item changes, and let the
  // make target cut out the steady window, which only the testbench knows.
  int      trace;
  longint  cycle;
  cause_t  last_cause;
  logic    last_waiting;

  initial begin
    string path;
    trace = 0;
    cycle = 0;
    last_cause = CAUSES;
    last_waiting = 1'b0;
    if ($value$plusargs("stall_trace=%s", path)) begin
      trace = $fopen(path, "w");
      for (int i = 0; i < CAUSES; i++) begin
        $fdisplay(trace, "cause %0d %s", i, names[i]);
      end
    end
  end

  always @(posedge clk) begin
    cause_t now;
    logic   waiting;
    cycle = cycle + 1;
    now = core_rst ? IDLE : cause_of();
    waiting = word_valid && !word_ready;
    if (trace != 0 && (now != last_cause || waiting != last_waiting)) begin
      $fdisplay(trace, "%0d %0d %0d", cycle, now, waiting);
      last_cause = now;
      last_waiting = waiting;
    end
  end

  final begin
    if (trace != 0) begin
      $fdisplay(trace, "end %0d", cycle + 1);
      $fclose(trace);
    end
  end

endmodule

// Attach to the resolver, with its own state codes
bind tre_resolver tre_stall_monitor #(
  .ST_FIRST(ST_FIRST), .ST_WALK(ST_WALK), .ST_RUN(ST_RUN), .ST_MERGE(ST_MERGE),
  .ST_FIN(ST_FIN), .ST_DROP(ST_DROP), .ST_SIZE(ST_SIZE), .FIN_TRANS(FIN_TRANS),
  .FIN_TRANS_WRITE(FIN_TRANS_WRITE), .FIN_HEAD(FIN_HEAD), .FIN_FREE(FIN_FREE), .RES_IDLE(RES_IDLE),
  .FIRST_AFTER(FIRST_AFTER), .FIRST_HEAD(FIRST_HEAD), .FIRST_INSIDE(FIRST_INSIDE), .MG_WRITE(MG_WRITE)
) u_stall_monitor (
  .clk, .core_rst, .head_valid, .state,
  .head_releases(head.releases),
  .word_valid, .word_ready, .slot_step, .pop, .data_ready, .items_done,
  .slot_pos(slot[6:1]),
  .cur_pos, .advance, .run_merge, .run_to_fin, .first_case, .fin_step, .merge_phase, .nxt_valid, .res_state,
  .res_need, .ahead_gap, .ahead_starts, .alloc_valid, .rl_valid, .rl_grant, .rr_valid, .rr_grant,
  .chunk_ready, .desc_pending, .desc_ready, .cur_push, .end_ready
);
