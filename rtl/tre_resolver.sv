// Overlap resolver
module tre_resolver (
  input  logic               clk,
  input  logic               rst_n_port,

  // decisions from the lanes
  input  logic               decision_valid,
  input  tre_pkg::decision_t decision,
  output logic               decision_space,

  // word items from ingress
  input  logic               word_valid,
  output logic               word_ready,
  input  logic [255:0]       word_data0,
  input  logic [31:0]        word_mask0,
  input  logic               word_two,
  input  logic [255:0]       word_data1,
  input  logic [31:0]        word_mask1,
  input  logic               word_last,
  input  logic               word_short,

  // payload writes and merge reads
  output logic               wr_even_valid,
  output logic [9:0]         wr_even_chunk,
  output logic [255:0]       wr_even_data,
  output logic               wr_odd_valid,
  output logic [9:0]         wr_odd_chunk,
  output logic [255:0]       wr_odd_data,
  output logic               rr_valid,
  output logic [9:0]         rr_chunk,
  output logic               rr_word,
  input  logic               rr_grant,
  input  logic               rr_rvalid,
  input  logic [255:0]       rr_rdata,

  // chunk manager
  input  logic               alloc_valid,
  input  logic [9:0]         alloc_chunk,
  output logic               alloc_take,
  output logic               alloc_reserved,
  output logic               reserve_return_valid,
  output logic [5:0]         reserve_return,
  output logic               reclaim_valid,
  output tre_pkg::reclaim_t  reclaim,
  input  logic               reclaim_ready,
  output logic               rl_valid,
  output logic               rl_write,
  output logic [9:0]         rl_chunk,
  output logic [31:0]        rl_wdata,
  input  logic               rl_grant,
  input  logic               rl_rvalid,
  input  logic [19:0]        rl_rdata,

  // release unit
  output logic               desc_valid,
  output logic [9:0]         desc_session,
  output logic [31:0]        desc_rp,
  output logic [11:0]        desc_len,
  output logic [5:0]         desc_positions,
  output logic [5:0]         desc_listed,
  input  logic               desc_ready,
  output logic [1:0]         chunk_valid,
  output logic [9:0]         chunk_first,
  output logic [9:0]         chunk_second,
  input  logic               chunk_ready,
  output logic               end_valid,
  output logic [11:0]        end_len,
  output logic [9:0]         end_walk,
  input  logic               end_ready,
  output logic [11:0]        progress,

  // counter increment
  output logic [6:0]         conflict
);

  // Own copy of the core reset
  logic core_rst;

  always_ff @(posedge clk) begin
    core_rst <= !rst_n_port;
  end

  // decision with the sizes the resolver works from
  typedef struct packed {
    tre_pkg::decision_t d;
    logic [11:0]        klo;
    logic [11:0]        khi;
    logic               kempty;
    logic [5:0]         pos_lo;
    logic [5:0]         pos_hi;
    logic [5:0]         pos_merged;
    logic [5:0]         pos_mlast;
    logic [6:0]         slot_lo;
    logic [6:0]         slot_hi;
    logic [9:0]         item_word;
    logic [9:0]         item_word1;
    logic               releases;
    logic               plain;
    logic               fresh_two;
    logic               reserving;
    logic               taken;
    logic [9:0]         taken_chunk;
    logic               single;
    logic               pair;
    logic               one_slot;
    logic               two_slots;
  } entry_t;

  localparam logic [3:0] ST_IDLE = 4'd0;
  localparam logic [3:0] ST_FIRST = 4'd2;
  localparam logic [3:0] ST_WALK = 4'd3;
  localparam logic [3:0] ST_RUN = 4'd4;
  localparam logic [3:0] ST_MERGE = 4'd5;
  localparam logic [3:0] ST_FIN = 4'd6;
  localparam logic [3:0] ST_DROP = 4'd7;
  localparam logic [3:0] ST_SIZE = 4'd8;

  localparam logic [2:0] FIN_TRANS = 3'd0;
  localparam logic [2:0] FIN_TRANS_WRITE = 3'd1;
  localparam logic [2:0] FIN_HEAD = 3'd2;
  localparam logic [2:0] FIN_FREE = 3'd3;
  localparam logic [2:0] FIN_END = 3'd4;

  localparam logic [1:0] RES_IDLE = 2'd0;
  localparam logic [1:0] RES_NATURAL = 2'd1;
  localparam logic [1:0] RES_ABSORBED = 2'd2;
  localparam logic [1:0] RES_LINK = 2'd3;

  localparam logic [1:0] FIRST_BEFORE = 2'd0;
  localparam logic [1:0] FIRST_AFTER = 2'd1;
  localparam logic [1:0] FIRST_HEAD = 2'd2;
  localparam logic [1:0] FIRST_INSIDE = 2'd3;

  localparam logic [1:0] MG_SCAN = 2'd0;
  localparam logic [1:0] MG_WAIT = 2'd1;
  localparam logic [1:0] MG_WRITE = 2'd2;

  // decision queue
  entry_t      head_q;
  logic        head_valid;
  entry_t      queue [8];
  logic [2:0]  queue_rd;
  logic [2:0]  queue_wr;
  logic [3:0]  queue_count;
  logic        queue_empty;
  logic        to_queue;
  entry_t      incoming;
  // verilator lint_off UNUSEDSIGNAL
  entry_t      load_entry;
  entry_t      head;
  // verilator lint_on UNUSEDSIGNAL
  logic        head_load;
  logic        pop;

  // decision state
  logic [3:0]  state;
  logic [6:0]  slot;
  logic [9:0]  item_word;
  logic [9:0]  item_word1;
  logic        item_skip0;
  logic        items_done;
  logic        short_seen;
  logic [5:0]  used;
  logic [11:0] prog;
  logic        desc_pending;
  logic        cur_push;
  logic [9:0]  head_next;
  logic [7:0]  junction_free;
  logic [7:0]  reclaim_left;
  logic [31:0] keep_first;
  logic [31:0] keep_last;

  // where slot and slot + 1 stand against the first and last kept slot
  logic        slot_first;
  // inverted copies for the progress candidates, kept apart from the write masks' loads
  logic        first_n;
  logic        last_n;
  logic        past_n;
  logic        b_last_n;
  logic        slot_last;
  logic        slot_past;
  logic        slot_after;
  logic        b_last;
  logic        b_past;

  // interval bounds in bytes from the release point's 64-byte position
  logic [11:0] ivl_lo [8];
  logic [11:0] ivl_hi [8];
  logic [7:0]  joined;

  // current and next position
  logic [5:0]  cur_pos;
  logic [9:0]  cur_chunk;
  logic [7:0]  cur_cov;
  logic        at_last;
  logic        next_last;
  logic        at_merged;
  logic        nxt_valid;
  logic [9:0]  nxt_chunk;
  logic [1:0]  res_state;
  logic [9:0]  res_target;

  // resolution of the position after the current one, kept in registers
  logic [7:0]  ahead_cov;
  logic        ahead_gap;
  logic        ahead_starts;
  logic        ahead_natural;
  logic [9:0]  ahead_head;

  // start of a segment inside a held interval
  logic        first_wait;
  logic [1:0]  first_case;
  logic        first_read;
  logic [9:0]  first_head;
  logic [5:0]  walk_pos;
  logic        walk_wait;

  // finish
  logic [2:0]  fin_step;
  logic        last_wait;
  logic [9:0]  last_next;
  logic [9:0]  last_tail;
  logic        head_write_needed;
  logic        head_early;
  logic        quiet;
  logic        tail_here;
  logic        last_single;
  logic [9:0]  last_head;

  // merge of one word with held bytes
  logic [1:0]  merge_phase;
  logic [7:0]  merge_left;
  logic [7:0]  merge_pick;
  logic        merge_request;
  logic        merging;
  logic        rr_granted;
  logic [11:0] merge_lo;
  logic [11:0] merge_hi;
  logic [31:0] merge_taken;
  logic [31:0] merge_mask;
  logic        merge_second;
  logic [255:0] old_data;
  logic [31:0] old_mask;


  // size the incoming decision
  always_comb begin
    logic [8:0]  offset;
    logic [11:0] last_kept;
    // verilator lint_off UNUSEDSIGNAL
    logic [11:0] mstart;
    logic [11:0] mlast;
    // verilator lint_on UNUSEDSIGNAL
    incoming.d = decision;
    incoming.klo = {6'd0, decision.release_point[5:0]} + decision.keep_lo;
    last_kept = {6'd0, decision.release_point[5:0]} + decision.keep_hi - 12'd1;
    incoming.khi = last_kept;
    incoming.kempty = decision.keep_hi <= decision.keep_lo;
    incoming.pos_lo = incoming.klo[11:6];
    incoming.pos_hi = last_kept[11:6];
    mstart = {6'd0, decision.release_point[5:0]} + decision.merged_start;
    mlast = {6'd0, decision.release_point[5:0]} + decision.merged_last;
    incoming.pos_merged = mstart[11:6];
    incoming.pos_mlast = mlast[11:6];
    incoming.slot_lo = incoming.klo[11:5];
    incoming.slot_hi = last_kept[11:5];
    // A kept byte lies in the segment and in the window, so the first item is
    // always within 512 words of the release point and ten bits of the
    // difference are enough. A dropped decision never compares its items.
    offset = decision.seq[14:6] - decision.release_point[14:6];
    incoming.item_word = {offset, decision.seq[5]};
    incoming.item_word1 = decision.seq[5] ? {offset + 9'd1, 1'b0} : {offset, 1'b1};
    incoming.releases = decision.release_len != 12'd0;
    // a plain decision writes no link and frees nothing, so it can finish with its last slot
    incoming.plain = !decision.join_valid && (decision.reclaim_valid == 8'd0)
                     && !(decision.accept && !incoming.kempty && !incoming.releases);
    if (!decision.join_valid) begin
      incoming.pos_merged = incoming.pos_lo;
      incoming.pos_mlast = incoming.pos_hi;
    end
    incoming.fresh_two = decision.accept && !incoming.kempty && !decision.join_valid
                         && (incoming.pos_hi != incoming.pos_lo);
    incoming.reserving = decision.reserved != 6'd0;
    incoming.taken = alloc_done && queue_empty && decision_valid && incoming.fresh_two && alloc_valid && !res_take;
    incoming.taken_chunk = alloc_chunk;
    incoming.single = incoming.pos_hi == incoming.pos_lo;
    incoming.pair = incoming.pos_hi == incoming.pos_lo + 6'd1;
    incoming.one_slot = incoming.slot_hi == incoming.slot_lo;
    incoming.two_slots = incoming.slot_hi == incoming.slot_lo + 7'd1;
  end

  // The head decision sits in its own register and the rest in a circular queue,
  // so that finishing a decision is only a load enable and a pointer step. An
  // incoming decision is always written at the queue's write pointer, and the
  // pointer moves only when the decision stays in the queue.
  assign head = head_q;
  assign queue_empty = queue_count == 4'd0;
  assign load_entry = queue_empty ? incoming : queue[queue_rd];
  assign head_load = queue_empty ? (decision_valid && (!head_valid || pop)) : pop;
  assign to_queue = decision_valid && !(queue_empty && (!head_valid || pop));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      head_valid <= 1'b0;
      queue_count <= 4'd0;
      queue_rd <= 3'd0;
      queue_wr <= 3'd0;
      decision_space <= 1'b1;
    end else begin
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
      queue_rd <= queue_rd + {2'd0, pop && !queue_empty};
      queue_wr <= queue_wr + {2'd0, to_queue};
      queue_count <= queue_count + {3'd0, to_queue} - {3'd0, pop && !queue_empty};
      // count without the pop of this cycle, which errs on the safe side
      decision_space <= ({3'd0, head_valid} + queue_count + {3'd0, decision_valid}) <= 4'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (decision_valid) begin
      queue[queue_wr] <= incoming;
    end
    if (queue_take) begin
      queue[queue_rd].taken <= 1'b1;
      queue[queue_rd].taken_chunk <= alloc_chunk;
    end
    if (head_load) begin
      head_q <= load_entry;
    end
  end

  // positions covered by the joined intervals
  function automatic logic [7:0] covered_by(input logic [5:0] position);
    logic [7:0] hits;
    for (int i = 0; i < 8; i++) begin
      hits[i] = joined[i] && (ivl_lo[i][11:6] <= position) && (position <= ivl_hi[i][11:6]);
    end
    return hits;
  endfunction

  function automatic logic [7:0] lowest_bit(input logic [7:0] bits);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      below[i] = below[i - 1] | bits[i - 1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [9:0] head_of(input logic [7:0] pick);
    logic [9:0] chunk;
    chunk = 10'd0;
    for (int i = 0; i < 8; i++) begin
      chunk = chunk | (pick[i] ? head.d.intervals[i].head : 10'd0);
    end
    return chunk;
  endfunction

  // bytes of word slot s that lie in rel bytes lo..hi
  function automatic logic [31:0] byte_range(input logic [11:0] lo, input logic [11:0] hi, input logic [6:0] s);
    logic [11:0] base;
    logic [4:0]  from;
    logic [4:0]  upto;
    logic [31:0] bits;
    base = {s, 5'd0};
    if (hi < base || lo > base + 12'd31) begin
      bits = 32'd0;
    end else begin
      from = (lo <= base) ? 5'd0 : lo[4:0];
      upto = (hi >= base + 12'd31) ? 5'd31 : hi[4:0];
      bits = (32'hffff_ffff << from) & (32'hffff_ffff >> (5'd31 - upto));
    end
    return bits;
  endfunction

  // One past the highest set bit, encoded straight from the top bit, which is
  // found with a suffix OR of log depth.
  function automatic logic [5:0] top_byte(input logic [31:0] bits);
    logic [31:0] span;
    logic [31:0] high;
    logic [5:0]  index;
    span = bits;
    for (int step = 1; step < 32; step = step * 2) begin
      span = span | (span >> step);
    end
    high = bits & ~(span >> 1);
    index = 6'd0;
    for (int i = 0; i < 32; i++) begin
      index = index | (high[i] ? 6'(i + 1) : 6'd0);
    end
    return index;
  endfunction

  function automatic logic [255:0] expand(input logic [31:0] bits);
    logic [255:0] wide;
    for (int i = 0; i < 32; i++) begin
      wide[8 * i +: 8] = {8{bits[i]}};
    end
    return wide;
  endfunction

  // where the kept range starts against each interval, picking the first joined one last
  logic [1:0]  prep_case;
  logic        prep_read;

  always_comb begin
    logic [1:0]  cases [8];
    logic [7:0]  reads;
    for (int i = 0; i < 8; i++) begin
      logic single;
      if (head.pos_lo < ivl_lo[i][11:6]) begin
        cases[i] = FIRST_BEFORE;
      end else if (head.pos_lo > ivl_hi[i][11:6]) begin
        cases[i] = FIRST_AFTER;
      end else if (head.pos_lo == ivl_lo[i][11:6]) begin
        cases[i] = FIRST_HEAD;
      end else begin
        cases[i] = FIRST_INSIDE;
      end
      single = ivl_lo[i][11:6] == ivl_hi[i][11:6];
      case (cases[i])
        FIRST_AFTER: reads[i] = !single;
        FIRST_HEAD: reads[i] = !head.releases && !single;
        FIRST_INSIDE: reads[i] = 1'b1;
        default: reads[i] = 1'b0;
      endcase
    end
    prep_case = cases[head.d.join_first];
    prep_read = reads[head.d.join_first];
  end

  // interval bounds and fixed facts of a joining decision, and the held bytes gathered for a merge
  always_ff @(posedge clk) begin
    if (head_load) begin
      for (int i = 0; i < 8; i++) begin
        ivl_lo[i] <= {1'b0, load_entry.d.intervals[i].start} + {6'd0, load_entry.d.release_point[5:0]};
        ivl_hi[i] <= {1'b0, load_entry.d.intervals[i].last} + {6'd0, load_entry.d.release_point[5:0]};
        joined[i] <= load_entry.d.join_valid && (3'(i) >= load_entry.d.join_first)
                     && (3'(i) <= load_entry.d.join_last);
      end
      first_head <= load_entry.d.intervals[load_entry.d.join_first].head;
      last_head <= load_entry.d.intervals[load_entry.d.join_last].head;
    end
    if (state == ST_SIZE) begin
      first_case <= prep_case;
      first_read <= prep_read;
    end
    if (head_load) begin
      head_write_needed <= load_entry.d.accept && !load_entry.kempty && !load_entry.releases;
      tail_here <= 1'b1;
      last_single <= 1'b1;
    end else if (state == ST_SIZE) begin
      head_write_needed <= head.d.accept && !head.kempty && !head.releases
                           && !(head.d.join_first == head.d.join_last && !head.d.merged_head_new
                                && head.pos_hi <= ivl_hi[head.d.join_first][11:6]);
      tail_here <= head.pos_hi >= head.pos_mlast;
      last_single <= ivl_lo[head.d.join_last][11:6] == ivl_hi[head.d.join_last][11:6];
    end else if (head_early && rl_grant) begin
      head_write_needed <= 1'b0;
    end
    if (state == ST_RUN) begin
      old_mask <= 32'd0;
      old_data <= '0;
    end else if (state == ST_MERGE && merge_phase == MG_WAIT && rr_rvalid) begin
      old_data <= (old_data & ~expand(merge_taken)) | (rr_rdata & expand(merge_taken));
      old_mask <= old_mask | merge_taken;
    end
  end

  // slot work
  logic        has_item;
  logic [9:0]  item_top;
  logic        match0;
  logic        match1;
  logic [6:0]  slot_b;
  logic [6:0]  slot_plus2;
  logic [6:0]  slot_plus3;
  logic        end_odd;
  logic        b_left;
  logic [31:0] keep_a;
  logic [31:0] keep_b;
  logic [31:0] mask_a;
  logic [31:0] mask_b;
  logic [255:0] data_a;
  logic        b_in_nxt;
  logic [9:0]  chunk_b;
  logic [7:0]  cov_b;
  logic        item_behind;
  logic        data_ready;
  logic        slots_left;
  logic        run_skip;
  logic        run_a;
  logic        run_b;
  logic        take_b;
  logic        run_merge;
  logic        run_advance_only;
  logic        run_to_fin;
  logic        slot_step;
  logic [6:0]  slot_next;
  logic        ends_cur;
  logic        advance;
  logic        consume;
  logic        set_skip0;
  logic        fast_finish;
  logic [2:0]  fin_first;
  logic        early_fin;
  logic        last_one;
  logic        last_two;
  logic        plain;
  logic        frees_left;
  logic        finish_now;
  logic [11:0] prog_next;
  logic        write_a;
  logic        write_b;

  // resolution of the next position
  logic        res_need;
  logic        res_defer;
  logic        res_take;
  logic        res_write;
  logic        res_done;
  logic [9:0]  res_chunk;
  logic        load_take;
  logic        queue_take;
  logic        alloc_done;
  logic [9:0]  load_chunk;

  // lookahead inputs
  logic [5:0]  ahead_base;
  logic [7:0]  ahead_base_cov;
  logic [7:0]  first_cov;
  logic [5:0]  ahead_pos;
  logic [7:0]  ahead_hits;
  logic [7:0]  ahead_low;
  logic        ahead_load;
  logic [7:0]  ahead_cov_next;
  logic        ahead_gap_next;
  logic        ahead_starts_next;
  logic        ahead_natural_next;
  logic [9:0]  ahead_head_next;

  // merge
  logic [7:0]  slot_hits;
  logic [7:0]  merge_start;
  logic [7:0]  merge_start_pick;
  logic [9:0]  merge_start_chunk;
  logic [7:0]  merge_rest;
  logic [7:0]  merge_rest_pick;
  logic [31:0] merge_range;
  logic [11:0] merge_start_lo;
  logic [11:0] merge_start_hi;
  logic [11:0] merge_rest_lo;
  logic [11:0] merge_rest_hi;
  logic [255:0] merge_data_new;
  logic [255:0] merge_result;
  logic [31:0] merge_differ;
  logic [31:0] differ_q;
  logic [3:0]  quarter_sum [4];
  logic [3:0]  differ_quarter [4];
  logic        merge_write;
  logic        merge_done;
  logic        merge_now;
  logic [255:0] old_view;
  logic [31:0] old_view_mask;

  // finish
  logic        trans_needed;
  logic        trans_write;
  logic        trans_fold;
  logic [9:0]  merged_tail;
  logic [2:0]  free_index;
  logic        free_is_junction;
  logic        fin_link_valid;
  logic        fin_link_write;
  logic [9:0]  fin_link_chunk;
  logic [31:0] fin_link_wdata;
  logic        fin_pop;
  logic        fin_clear;
  logic        drop_pop;
  logic        step_pop;
  logic        free_last;

  // item view
  always_comb begin
    has_item = word_valid && !items_done;
    item_top = word_two ? item_word1 : item_word;
    match0 = has_item && !item_skip0 && (item_word == {3'd0, slot});
    match1 = has_item && word_two && (item_word1 == {3'd0, slot});
    item_behind = has_item && (signed'(item_top) < signed'({3'd0, slot}));
    slot_b = slot + 7'd1;
    slot_plus2 = slot + 7'd2;
    slot_plus3 = slot + 7'd3;
    // kept bytes of the two slots, from the masks of the first and last kept word
    keep_a = 32'd0;
    if (!slot_past) begin
      keep_a = slot_first ? keep_first : 32'hffff_ffff;
      if (slot_last) begin
        keep_a = keep_a & keep_last;
      end
    end
    keep_b = 32'd0;
    if (!slot_last && !slot_past) begin
      keep_b = b_last ? keep_last : 32'hffff_ffff;
    end
    if (match0) begin
      mask_a = word_mask0 & keep_a;
      data_a = word_data0;
    end else if (match1) begin
      mask_a = word_mask1 & keep_a;
      data_a = word_data1;
    end else begin
      mask_a = 32'd0;
      data_a = word_data0;
    end
    mask_b = word_mask1 & keep_b;
    data_ready = items_done || match0 || match1 || (has_item && signed'(item_word) > signed'({3'd0, slot}));
    // The odd slot after the last kept one is merged too when a later interval
    // meets the position's own, for the junction copy. With one interval there
    // the merge would write nothing, so the run skips its read.
    end_odd = !head.slot_hi[0] && at_last && (cur_cov & (cur_cov - 8'd1)) != 8'd0;
    slots_left = end_odd ? (!slot_past || slot_after) : !slot_past;
    last_one = end_odd ? slot_past : (slot_last || slot_past);
    last_two = end_odd ? (slot_last || slot_past) : (b_last || b_past);
    b_left = end_odd ? !slot_past : !b_past;
    b_in_nxt = slot[0];
    chunk_b = b_in_nxt ? nxt_chunk : cur_chunk;
    cov_b = b_in_nxt ? ahead_cov : cur_cov;
  end

  // one cycle of slot work
  always_comb begin
    run_skip = 1'b0;
    run_a = 1'b0;
    run_b = 1'b0;
    run_merge = 1'b0;
    run_advance_only = 1'b0;
    run_to_fin = 1'b0;
    if (state == ST_RUN) begin
      if (item_behind) begin
        run_skip = 1'b1;
      end else if (!slots_left) begin
        run_to_fin = 1'b1;
      end else if (slot[6:1] != cur_pos) begin
        run_advance_only = nxt_valid && (chunk_ready || !head.releases);
      end else if (data_ready) begin
        if (cur_cov != 8'd0) begin
          run_merge = 1'b1;
        end else begin
          run_a = 1'b1;
          if (match0 && word_two && b_left && cov_b == 8'd0 && (!b_in_nxt || nxt_valid)) begin
            run_b = 1'b1;
          end
        end
      end
    end
  end

  // completion of the slots done this cycle
  always_comb begin
    slot_step = 1'b0;
    slot_next = slot;
    if (run_a) begin
      slot_step = 1'b1;
      slot_next = run_b ? slot + 7'd2 : slot + 7'd1;
    end else if (state == ST_MERGE && merge_done) begin
      slot_step = 1'b1;
      slot_next = slot + 7'd1;
    end
    // the slot worked on is always in the current position
    ends_cur = slot_step && (slot[0] || run_b);
    advance = (ends_cur && !at_last) || run_advance_only;
    // wait for the next position before leaving this one
    if (ends_cur && !at_last && (!nxt_valid || (head.releases && !chunk_ready))) begin
      slot_step = 1'b0;
      advance = 1'b0;
    end
    take_b = run_b && slot_step;
    write_a = run_a && slot_step && mask_a != 32'd0;
    write_b = take_b && mask_b != 32'd0;
    consume = 1'b0;
    set_skip0 = 1'b0;
    if (run_skip) begin
      consume = 1'b1;
    end else if (state == ST_RUN && run_to_fin && has_item) begin
      consume = 1'b1;
    end else if (state == ST_DROP && has_item) begin
      consume = 1'b1;
    end else if (state == ST_FIN && has_item) begin
      consume = 1'b1;
    end else if (slot_step) begin
      if (take_b || match1 || (match0 && !word_two)) begin
        consume = 1'b1;
      end else if (match0 && word_two) begin
        set_skip0 = 1'b1;
      end
    end
  end

  assign word_ready = consume;

  // A slot's start from offset 0 plus its top written byte. A full word gives
  // the next slot's start, and otherwise only five bits are added, with the
  // carry picking the upper bits or their increment.
  function automatic logic [11:0] reach(input logic [11:0] start, input logic [11:0] next,
                                        input logic [5:0] top);
    logic [5:0] low;
    low = {1'b0, start[4:0]} + {1'b0, top[4:0]};
    if (top[5]) begin
      return next;
    end
    return {low[5] ? next[11:5] : start[11:5], low[4:0]};
  endfunction

  // Progress of the run in bytes from offset 0. Every word the cycle can write
  // gets its own candidate, so the item match and the slot work only pick one.
  always_comb begin
    logic [11:0] base_a;
    logic [11:0] base_b;
    logic [11:0] base_c;
    logic [11:0] reach_a0;
    logic [11:0] reach_a1;
    logic [11:0] reach_b;
    logic [31:0] keep_pa;
    logic [31:0] keep_pb;
    base_a = {slot, 5'd0} - {6'd0, head.d.release_point[5:0]};
    base_b = {slot_b, 5'd0} - {6'd0, head.d.release_point[5:0]};
    base_c = {slot_plus2, 5'd0} - {6'd0, head.d.release_point[5:0]};
    keep_pa = 32'd0;
    if (past_n) begin
      keep_pa = first_n ? 32'hffff_ffff : keep_first;
      if (!last_n) begin
        keep_pa = keep_pa & keep_last;
      end
    end
    keep_pb = 32'd0;
    if (last_n && past_n) begin
      keep_pb = b_last_n ? 32'hffff_ffff : keep_last;
    end
    // a merge writes the word it captured, and the run writes nothing meanwhile
    reach_a0 = reach(base_a, base_b, top_byte(merging ? merge_mask : word_mask0 & keep_pa));
    reach_a1 = reach(base_a, base_b, top_byte(word_mask1 & keep_pa));
    reach_b = reach(base_b, base_c, top_byte(word_mask1 & keep_pb));
    prog_next = prog;
    if (write_b) begin
      prog_next = reach_b;
    end else if (write_a) begin
      prog_next = match0 ? reach_a0 : reach_a1;
    end else if (state == ST_MERGE && merge_done && merge_mask != 32'd0) begin
      prog_next = reach_a0;
    end
  end

  // The chunk of the position after the current one is resolved from the
  // lookahead registers, which are loaded whenever the current position moves,
  // so that the link and allocation requests start at registers. While the first
  // position is being found, cur_pos stays one below it, so the lookahead always
  // works from cur_pos + 1.
  always_comb begin
    ahead_base = cur_pos + 6'd1;
    ahead_pos = cur_pos + 6'd2;
    first_cov = covered_by(ahead_base);
    if (state == ST_FIRST || state == ST_WALK) begin
      ahead_base_cov = first_cov;
    end else begin
      ahead_base_cov = ahead_cov;
    end
    ahead_hits = covered_by(ahead_pos);
    ahead_low = lowest_bit(ahead_hits);
    ahead_cov_next = ahead_hits;
    ahead_gap_next = ahead_hits == 8'd0;
    // the lowest covering interval starts here when none of them started before
    ahead_starts_next = !ahead_gap_next;
    for (int i = 0; i < 8; i++) begin
      if (ahead_hits[i] && ivl_lo[i][11:6] < ahead_pos) begin
        ahead_starts_next = 1'b0;
      end
    end
    // Held intervals are disjoint and in order, so the next position continues the
    // current one's lowest interval exactly when that interval covers it.
    ahead_natural_next = (lowest_bit(ahead_base_cov) & ahead_hits) != 8'd0;
    ahead_head_next = head_of(ahead_low);
    // loaded in the sizing cycle too, for a run that starts before its first interval
    ahead_load = state == ST_SIZE || state == ST_FIRST || state == ST_WALK || (advance && !pop);
  end

  always_comb begin
    res_need = (state == ST_RUN || state == ST_MERGE) && !nxt_valid && !at_last && res_state == RES_IDLE;
    res_defer = !head.releases && at_merged;
    res_chunk = ahead_gap ? alloc_chunk : ahead_head;
    res_take = 1'b0;
    res_write = 1'b0;
    res_done = 1'b0;
    if (res_need) begin
      if (ahead_gap) begin
        res_write = alloc_valid && !head.releases && !res_defer;
        res_take = alloc_valid && (!res_write || rl_grant);
        res_done = alloc_valid;
      end else if (ahead_starts) begin
        res_write = !head.releases && !res_defer;
        res_done = 1'b1;
      end
    end
  end

  // Take the second chunk of the next fresh run once the decision ahead of it
  // needs no more chunks, so the take never waits for that decision's finish
  // and the chunks still go out in decision order. A queued decision keeps its
  // chunk in its entry.
  assign alloc_done = !head_valid || state == ST_FIN || state == ST_DROP
                      || ((state == ST_RUN || state == ST_MERGE) && (at_last || (nxt_valid && next_last)));
  assign queue_take = alloc_done && !queue_empty && queue[queue_rd].fresh_two && !queue[queue_rd].taken
                      && alloc_valid && !res_take;
  assign alloc_take = res_take || queue_take || incoming.taken;
  assign alloc_reserved = res_take ? (used < head.d.reserved)
                          : (queue_take ? queue[queue_rd].reserving : incoming.reserving);
  assign load_take = head_load && (load_entry.taken || queue_take);
  assign load_chunk = load_entry.taken ? load_entry.taken_chunk : alloc_chunk;

  // merge one word with the held bytes of every interval in its slot
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      slot_hits[i] = (ivl_lo[i][11:5] <= slot) && (slot <= ivl_hi[i][11:5]);
    end
    merge_start = cur_cov & slot_hits;
    merge_start_pick = lowest_bit(merge_start);
    // only the lowest interval of the position has its chunk here, the others start in it
    merge_start_chunk = ((merge_start_pick & lowest_bit(cur_cov)) != 8'd0) ? cur_chunk : head_of(merge_start_pick);
    merge_rest = merge_left & ~merge_pick;
    merge_rest_pick = lowest_bit(merge_rest);
    merge_start_lo = 12'd0;
    merge_start_hi = 12'd0;
    merge_rest_lo = 12'd0;
    merge_rest_hi = 12'd0;
    for (int i = 0; i < 8; i++) begin
      merge_start_lo = merge_start_lo | (merge_start_pick[i] ? ivl_lo[i] : 12'd0);
      merge_start_hi = merge_start_hi | (merge_start_pick[i] ? ivl_hi[i] : 12'd0);
      merge_rest_lo = merge_rest_lo | (merge_rest_pick[i] ? ivl_lo[i] : 12'd0);
      merge_rest_hi = merge_rest_hi | (merge_rest_pick[i] ? ivl_hi[i] : 12'd0);
    end
    merge_range = byte_range(merge_lo, merge_hi, slot);
    merge_data_new = merge_second ? word_data1 : word_data0;
    // merge the word's last read in the cycle it returns, without waiting for the held register
    merge_now = (state == ST_MERGE) && (merge_phase == MG_WAIT) && rr_rvalid && (merge_rest == 8'd0);
    old_view = old_data;
    old_view_mask = old_mask;
    if (merge_now) begin
      old_view = (old_data & ~expand(merge_taken)) | (rr_rdata & expand(merge_taken));
      old_view_mask = old_mask | merge_taken;
    end
    merge_differ = 32'd0;
    for (int b = 0; b < 32; b++) begin
      if (merge_mask[b] && old_view_mask[b] && (merge_data_new[8 * b +: 8] != old_view[8 * b +: 8])) begin
        merge_differ[b] = 1'b1;
      end
      merge_result[8 * b +: 8] = old_view[8 * b +: 8];
      if (merge_mask[b] && !(old_view_mask[b] && !head.d.policy)) begin
        merge_result[8 * b +: 8] = merge_data_new[8 * b +: 8];
      end
    end
    merge_write = (merge_mask != 32'd0) || (old_view_mask != 32'd0 && (cur_cov & (cur_cov - 8'd1)) != 8'd0);
    merge_done = (state == ST_MERGE) && (merge_phase == MG_WRITE || merge_now) && data_ready
                 && (!slot[0] || at_last || (nxt_valid && (chunk_ready || !head.releases)));
  end

  // The grant is taken from a register, and the request is held off in the
  // cycle after it, so that the payload's arbitration ends at one flip-flop here.
  assign rr_valid = merge_request && !rr_granted;
  assign rr_word = slot[0];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      rr_granted <= 1'b0;
    end else begin
      rr_granted <= rr_grant;
    end
  end

  // finish steps
  always_comb begin
    trans_needed = head.d.accept && !head.kempty && !tail_here && (ahead_cov != 8'd0);
    // The transfer link is written on its own, or, when the run's next chunk was
    // deferred to the head write, folded into the head write's next link.
    trans_write = trans_needed && !ahead_natural && !res_defer;
    trans_fold = trans_needed && !ahead_natural && res_defer;
    if (tail_here) begin
      merged_tail = cur_chunk;
    end else if (last_single) begin
      merged_tail = last_head;
    end else begin
      merged_tail = last_tail;
    end
    if (junction_free != 8'd0) begin
      free_is_junction = 1'b1;
      free_index = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (junction_free[i]) begin
          free_index = 3'(i);
        end
      end
    end else begin
      free_is_junction = 1'b0;
      free_index = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (reclaim_left[i]) begin
          free_index = 3'(i);
        end
      end
    end
    fin_link_valid = 1'b0;
    fin_link_write = 1'b0;
    fin_link_chunk = cur_chunk;
    fin_link_wdata = {2'b01, head.d.session, 10'd0, 10'd0};
    if (state == ST_FIN) begin
      case (fin_step)
        FIN_TRANS: begin
          if (trans_needed && !ahead_starts && !ahead_natural && !last_wait) begin
            fin_link_valid = 1'b1;
            fin_link_chunk = last_head;
          end else if (head_write_needed && !tail_here && !last_wait && !last_single) begin
            fin_link_valid = 1'b1;
            fin_link_chunk = last_head;
          end
        end
        FIN_TRANS_WRITE: begin
          fin_link_valid = 1'b1;
          fin_link_write = 1'b1;
          fin_link_chunk = cur_chunk;
          fin_link_wdata = {2'b01, head.d.session, 10'd0, ahead_starts ? ahead_head : last_next};
        end
        FIN_HEAD: begin
          if (head_write_needed) begin
            fin_link_valid = 1'b1;
            fin_link_write = 1'b1;
            fin_link_chunk = head.d.merged_head;
            fin_link_wdata = {2'b01, head.d.session, merged_tail,
                              trans_fold ? (ahead_starts ? ahead_head : last_next) : head_next};
          end
        end
        default: begin
        end
      endcase
    end
  end

  // link port
  always_comb begin
    rl_valid = 1'b0;
    rl_write = 1'b0;
    rl_chunk = cur_chunk;
    rl_wdata = {2'b01, head.d.session, 10'd0, res_chunk};
    if (state == ST_FIRST && !first_wait && first_read) begin
      rl_valid = 1'b1;
      rl_chunk = first_head;
    end else if (state == ST_WALK && !walk_wait && walk_pos != head.pos_lo) begin
      rl_valid = 1'b1;
      rl_chunk = cur_chunk;
    end else if (state == ST_FIN) begin
      rl_valid = fin_link_valid;
      rl_write = fin_link_write;
      rl_chunk = fin_link_chunk;
      rl_wdata = fin_link_wdata;
    end else if (res_need && ahead_gap && res_write) begin
      rl_valid = 1'b1;
      rl_write = 1'b1;
    end else if (res_need && ahead_starts && res_write) begin
      rl_valid = 1'b1;
      rl_write = 1'b1;
    end else if (res_need && ahead_natural) begin
      rl_valid = 1'b1;
    end else if (res_need && !ahead_gap && !ahead_starts) begin
      rl_valid = 1'b1;
      rl_chunk = ahead_head;
    end else if (res_state == RES_LINK) begin
      rl_valid = 1'b1;
      rl_write = 1'b1;
      rl_wdata = {2'b01, head.d.session, 10'd0, res_target};
    end else if (head_early) begin
      rl_valid = 1'b1;
      rl_write = 1'b1;
      rl_chunk = head.d.merged_head;
      rl_wdata = {2'b01, head.d.session, cur_chunk, head_next};
    end
  end

  // A new interval knows its tail and second chunk once its run reaches the last
  // position, and no resolution uses the link port there, so its head is written
  // during the last slots instead of in a finish step.
  assign head_early = (state == ST_RUN) && !head.d.join_valid && head_write_needed && at_last;

  // Enter the finish steps at the first one with work: the link read when a write
  // needs the last joined interval's link, else the transfer write, else the head
  // write, else the frees. A decision without joined intervals goes there from its
  // last slot, since its last position has no junction.
  assign fin_first = ((trans_needed && !ahead_natural && !ahead_starts) || (head_write_needed && !tail_here && !last_single))
                     ? FIN_TRANS
                     : (trans_write ? FIN_TRANS_WRITE : (head_write_needed ? FIN_HEAD : FIN_FREE));
  assign early_fin = (state == ST_RUN) && !plain && !head.d.join_valid && slot_step && !advance
                     && (run_b ? last_two : last_one);

  // Finish in the last slot cycle when no finish step has work: a plain run, a new
  // interval whose head is written or granted now, or a join without link writes or frees.
  assign plain = head.plain;
  assign frees_left = (junction_free != 8'd0) || (reclaim_left != 8'd0);
  assign free_last = (junction_free == 8'd0 && (reclaim_left & (reclaim_left - 8'd1)) == 8'd0)
                     || (reclaim_left == 8'd0 && (junction_free & (junction_free - 8'd1)) == 8'd0);
  assign quiet = plain || (reclaim_left == 8'd0 && (head_early ? rl_grant : !head_write_needed)
                           && (!head.d.join_valid || (!(trans_needed && !ahead_natural) && junction_free == 8'd0
                                                      && (cur_cov & (cur_cov - 8'd1)) == 8'd0)));

  always_comb begin
    fast_finish = (state == ST_RUN || state == ST_MERGE) && quiet
                  && ((slot_step && (run_b ? last_two : last_one)) || run_to_fin)
                  && (items_done || (consume && word_last && !word_short))
                  && !(desc_pending && !desc_ready) && !(cur_push && !chunk_ready) && end_ready;
    finish_now = fast_finish || fin_pop;
  end

  assign pop = finish_now;

  // Pop in the step that leaves nothing to do: a drop with its last item and
  // no frees, a transfer write with no head write and no frees, a head write
  // with no frees, or the last free taken.
  always_comb begin
    fin_clear = (!head.releases || end_ready) && !(desc_pending && !desc_ready) && !(cur_push && !chunk_ready);
    drop_pop = (state == ST_DROP) && !frees_left && (items_done || (consume && word_last && !word_short));
    case (fin_step)
      FIN_TRANS_WRITE: step_pop = rl_grant && !head_write_needed && !frees_left;
      FIN_HEAD: step_pop = (!fin_link_valid || rl_grant) && !frees_left;
      FIN_FREE: step_pop = !reclaim_valid || (reclaim_ready && free_last);
      FIN_END: step_pop = 1'b1;
      default: step_pop = 1'b0;
    endcase
    fin_pop = fin_clear && (drop_pop || ((state == ST_FIN) && items_done && step_pop));
  end

  // release unit handshakes
  assign desc_valid = desc_pending;
  assign desc_session = head.d.session;
  assign desc_rp = head.d.release_point;
  assign desc_len = head.d.release_len;
  assign desc_positions = head.pos_mlast + 6'd1;
  assign desc_listed = head.pos_hi + 6'd1;

  always_comb begin
    chunk_valid = 2'b00;
    chunk_first = cur_chunk;
    chunk_second = nxt_chunk;
    if (head.releases && cur_push) begin
      chunk_valid[0] = 1'b1;
      if (advance) begin
        chunk_valid[1] = 1'b1;
      end
    end else if (head.releases && advance) begin
      chunk_valid[0] = 1'b1;
      chunk_first = nxt_chunk;
    end
  end

  // A short segment finishes no earlier than the cycle after its last item, so
  // the end length comes from registers.
  assign end_valid = head.releases && finish_now;
  assign end_len = short_seen ? prog : head.d.release_len;
  assign end_walk = cur_chunk;
  assign progress = prog;

  // return unused reservations a cycle after the finish, from registers
  always_ff @(posedge clk) begin
    if (core_rst) begin
      reserve_return_valid <= 1'b0;
    end else begin
      reserve_return_valid <= finish_now && (head.d.reserved > used);
    end
    reserve_return <= head.d.reserved - used;
  end
  assign reclaim_valid = (state == ST_FIN) && (fin_step == FIN_FREE) && (junction_free != 8'd0 || reclaim_left != 8'd0);
  always_comb begin
    if (free_is_junction) begin
      reclaim.head = head.d.intervals[free_index].head;
      reclaim.positions = 6'd1;
    end else begin
      reclaim = head.d.reclaim[free_index];
    end
  end

  // payload write registers
  always_ff @(posedge clk) begin
    if (core_rst) begin
      wr_even_valid <= 1'b0;
      wr_odd_valid <= 1'b0;
    end else begin
      wr_even_valid <= 1'b0;
      wr_odd_valid <= 1'b0;
      if (write_a) begin
        if (slot[0]) begin
          wr_odd_valid <= 1'b1;
        end else begin
          wr_even_valid <= 1'b1;
        end
      end
      if (write_b) begin
        if (slot_b[0]) begin
          wr_odd_valid <= 1'b1;
        end else begin
          wr_even_valid <= 1'b1;
        end
      end
      if (state == ST_MERGE && merge_done && merge_write) begin
        if (slot[0]) begin
          wr_odd_valid <= 1'b1;
        end else begin
          wr_even_valid <= 1'b1;
        end
      end
    end
  end

  // Count the differing bytes in three register steps: the flags, a count per
  // quarter word, and the sum, so that neither adder stage shares a cycle with
  // the merge or with the wire to the counters.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      differ_q <= 32'd0;
      for (int q = 0; q < 4; q++) begin
        differ_quarter[q] <= 4'd0;
      end
      conflict <= 7'd0;
    end else begin
      if (state == ST_MERGE && merge_done) begin
        differ_q <= merge_differ;
      end else begin
        differ_q <= 32'd0;
      end
      for (int q = 0; q < 4; q++) begin
        differ_quarter[q] <= quarter_sum[q];
      end
      conflict <= ({3'd0, differ_quarter[0]} + {3'd0, differ_quarter[1]})
                  + ({3'd0, differ_quarter[2]} + {3'd0, differ_quarter[3]});
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quarter_sum[q] = 4'd0;
      for (int b = 0; b < 8; b++) begin
        quarter_sum[q] = quarter_sum[q] + {3'd0, differ_q[8 * q + b]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_MERGE) begin
      if (slot[0]) begin
        wr_odd_chunk <= cur_chunk;
        wr_odd_data <= merge_result;
      end else begin
        wr_even_chunk <= cur_chunk;
        wr_even_data <= merge_result;
      end
    end else begin
      if (slot[0]) begin
        wr_odd_chunk <= cur_chunk;
        wr_odd_data <= data_a;
        wr_even_chunk <= chunk_b;
        wr_even_data <= word_data1;
      end else begin
        wr_even_chunk <= cur_chunk;
        wr_even_data <= data_a;
        wr_odd_chunk <= chunk_b;
        wr_odd_data <= word_data1;
      end
    end
  end

  // decision state
  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= ST_IDLE;
      desc_pending <= 1'b0;
      cur_push <= 1'b0;
      nxt_valid <= 1'b0;
      res_state <= RES_IDLE;
      items_done <= 1'b1;
      merge_phase <= MG_SCAN;
      merge_request <= 1'b0;
      merging <= 1'b0;
      fin_step <= FIN_TRANS;
      first_wait <= 1'b0;
      walk_wait <= 1'b0;
      last_wait <= 1'b0;
      prog <= 12'd0;
    end else if (head_load) begin
      slot <= load_entry.slot_lo;
      item_word <= load_entry.item_word;
      item_word1 <= load_entry.item_word1;
      item_skip0 <= 1'b0;
      items_done <= !load_entry.d.has_words;
      short_seen <= 1'b0;
      used <= (load_take && load_entry.reserving) ? 6'd1 : 6'd0;
      prog <= 12'd0;
      desc_pending <= load_entry.d.accept && !load_entry.kempty && load_entry.releases;
      keep_first <= 32'hffff_ffff << load_entry.klo[4:0];
      slot_first <= 1'b1;
      slot_last <= load_entry.one_slot;
      slot_past <= 1'b0;
      first_n <= 1'b0;
      last_n <= !load_entry.one_slot;
      past_n <= 1'b1;
      b_last_n <= !load_entry.two_slots;
      slot_after <= 1'b0;
      b_last <= load_entry.two_slots;
      b_past <= load_entry.one_slot;
      keep_last <= 32'hffff_ffff >> (5'd31 - load_entry.khi[4:0]);
      // a joining decision sizes itself one position below its first
      cur_pos <= load_entry.pos_lo - {5'd0, load_entry.d.join_valid};
      cur_chunk <= load_entry.d.merged_head;
      cur_cov <= 8'd0;
      at_last <= load_entry.single;
      next_last <= load_entry.pair;
      // a run without joins starts at its merged start, a joining one sets this while it finds its first chunk
      at_merged <= 1'b1;
      ahead_cov <= 8'd0;
      ahead_gap <= 1'b1;
      ahead_starts <= 1'b0;
      ahead_natural <= 1'b0;
      cur_push <= load_entry.d.accept && !load_entry.kempty && load_entry.releases;
      nxt_valid <= load_take;
      nxt_chunk <= load_chunk;
      res_state <= RES_IDLE;
      head_next <= load_take ? load_chunk : load_entry.d.merged_head;
      junction_free <= 8'd0;
      reclaim_left <= load_entry.d.reclaim_valid;
      merge_phase <= MG_SCAN;
      merge_request <= 1'b0;
      merging <= 1'b0;
      fin_step <= FIN_TRANS;
      first_wait <= 1'b0;
      walk_wait <= 1'b0;
      last_wait <= 1'b0;
      if (!load_entry.d.accept || load_entry.kempty) begin
        state <= load_entry.d.has_words ? ST_DROP : ST_FIN;
        fin_step <= FIN_FREE;
      end else if (load_entry.d.join_valid) begin
        state <= ST_SIZE;
      end else begin
        state <= ST_RUN;
      end
    end else begin
      if (pop) begin
        state <= ST_IDLE;
        items_done <= 1'b1;
        desc_pending <= 1'b0;
        cur_push <= 1'b0;
        prog <= 12'd0;
      end

      // handshakes with the release unit
      if (desc_pending && desc_ready) begin
        desc_pending <= 1'b0;
      end
      if (cur_push && head.releases && chunk_ready) begin
        cur_push <= 1'b0;
      end

      // item stream
      if (consume) begin
        item_word <= word_two ? item_word + 10'd2 : item_word1;
        item_word1 <= word_two ? item_word + 10'd3 : item_word + 10'd2;
        item_skip0 <= 1'b0;
        if (word_last) begin
          items_done <= 1'b1;
          short_seen <= word_short;
        end
      end else if (set_skip0) begin
        item_skip0 <= 1'b1;
      end

      if (!pop) begin
        prog <= prog_next;
      end

      if (slot_step) begin
        slot <= slot_next;
        slot_first <= 1'b0;
        first_n <= 1'b1;
        if (run_b) begin
          slot_last <= slot_plus2 == head.slot_hi;
          slot_past <= slot_plus2 > head.slot_hi;
          slot_after <= b_last;
          b_last <= slot_plus3 == head.slot_hi;
          b_past <= slot_plus3 > head.slot_hi;
          last_n <= slot_plus2 != head.slot_hi;
          past_n <= slot_plus2 <= head.slot_hi;
          b_last_n <= slot_plus3 != head.slot_hi;
        end else begin
          slot_last <= b_last;
          slot_past <= b_past;
          slot_after <= slot_last;
          b_last <= slot_plus2 == head.slot_hi;
          b_past <= slot_plus2 > head.slot_hi;
          last_n <= !b_last;
          past_n <= !b_past;
          b_last_n <= slot_plus2 != head.slot_hi;
        end
      end

      if (alloc_take && res_take && (used < head.d.reserved)) begin
        used <= used + 6'd1;
      end

      // lookahead for the position that becomes current
      if (ahead_load) begin
        ahead_cov <= ahead_cov_next;
        ahead_gap <= ahead_gap_next;
        ahead_starts <= ahead_starts_next;
        ahead_natural <= ahead_natural_next;
        ahead_head <= ahead_head_next;
        at_last <= ahead_base == head.pos_hi;
        next_last <= ahead_pos == head.pos_hi;
        at_merged <= ahead_base == head.pos_merged;
      end

      // move to the next position
      if (advance && !pop) begin
        cur_pos <= cur_pos + 6'd1;
        cur_chunk <= nxt_chunk;
        cur_cov <= ahead_cov;
        nxt_valid <= 1'b0;
        junction_free <= junction_free | (cur_cov & (cur_cov - 8'd1));
      end

      // next position resolution
      if (!pop) begin
        case (res_state)
          RES_IDLE: begin
            if (res_done && (!res_write || rl_grant)) begin
              nxt_valid <= 1'b1;
              nxt_chunk <= res_chunk;
              if (res_defer) begin
                head_next <= res_chunk;
              end
            end else if (res_need && !ahead_gap && !ahead_starts && rl_grant) begin
              res_state <= ahead_natural ? RES_NATURAL : RES_ABSORBED;
            end
          end
          RES_NATURAL: begin
            if (rl_rvalid) begin
              nxt_valid <= 1'b1;
              nxt_chunk <= rl_rdata[9:0];
              res_state <= RES_IDLE;
            end
          end
          RES_ABSORBED: begin
            if (rl_rvalid) begin
              res_target <= rl_rdata[9:0];
              if (head.releases || res_defer) begin
                nxt_valid <= 1'b1;
                nxt_chunk <= rl_rdata[9:0];
                res_state <= RES_IDLE;
                if (res_defer) begin
                  head_next <= rl_rdata[9:0];
                end
              end else begin
                res_state <= RES_LINK;
              end
            end
          end
          default: begin
            if (rl_grant) begin
              nxt_valid <= 1'b1;
              nxt_chunk <= res_target;
              res_state <= RES_IDLE;
            end
          end
        endcase
      end

      case (state)
        // Place the kept range against the first joined interval. A range that starts
        // before it has its first chunk already, so it runs from the next cycle.
        ST_SIZE: begin
          if (prep_case == FIRST_BEFORE) begin
            cur_pos <= cur_pos + 6'd1;
            state <= ST_RUN;
          end else begin
            cur_pos <= (prep_case == FIRST_AFTER) ? head.pos_lo - 6'd2 : head.pos_lo - 6'd1;
            state <= ST_FIRST;
          end
        end

        // find the chunk of the first position
        ST_FIRST: begin
          if (!first_wait) begin
            if (!first_read) begin
              cur_pos <= cur_pos + 6'd1;
              cur_chunk <= first_head;
              cur_cov <= first_cov;
              state <= ST_RUN;
            end else if (rl_grant) begin
              first_wait <= 1'b1;
            end
          end else if (rl_rvalid) begin
            first_wait <= 1'b0;
            head_next <= rl_rdata[9:0];
            cur_cov <= first_cov;
            case (first_case)
              FIRST_AFTER: begin
                cur_pos <= cur_pos + 6'd1;
                cur_chunk <= rl_rdata[19:10];
                state <= ST_RUN;
              end
              FIRST_HEAD: begin
                cur_pos <= cur_pos + 6'd1;
                cur_chunk <= first_head;
                state <= ST_RUN;
              end
              default: begin
                if (ivl_hi[head.d.join_first][11:6] == head.pos_lo) begin
                  cur_pos <= cur_pos + 6'd1;
                  cur_chunk <= rl_rdata[19:10];
                  state <= ST_RUN;
                end else begin
                  cur_chunk <= rl_rdata[9:0];
                  walk_pos <= ivl_lo[head.d.join_first][11:6] + 6'd1;
                  state <= ST_WALK;
                end
              end
            endcase
          end
        end

        // walk the first interval from its head
        ST_WALK: begin
          if (walk_pos == head.pos_lo) begin
            cur_pos <= cur_pos + 6'd1;
            cur_cov <= first_cov;
            state <= ST_RUN;
          end else if (!walk_wait) begin
            if (rl_grant) begin
              walk_wait <= 1'b1;
            end
          end else if (rl_rvalid) begin
            walk_wait <= 1'b0;
            cur_chunk <= rl_rdata[9:0];
            walk_pos <= walk_pos + 6'd1;
          end
        end

        ST_RUN: begin
          // pick the first held interval of the slot and its chunk ahead of the read
          merge_left <= merge_start;
          merge_pick <= merge_start_pick;
          merge_lo <= merge_start_lo;
          merge_hi <= merge_start_hi;
          rr_chunk <= merge_start_chunk;
          merge_mask <= mask_a;
          merge_second <= !match0 && match1;
          if (run_merge) begin
            merging <= 1'b1;
            state <= ST_MERGE;
            merge_phase <= (merge_start == 8'd0) ? MG_WRITE : MG_SCAN;
            merge_request <= merge_start != 8'd0;
          end else if (((run_to_fin && !plain) || early_fin) && !pop) begin
            state <= ST_FIN;
            // a head written early in this cycle leaves the frees
            fin_step <= (head_early && rl_grant) ? FIN_FREE : fin_first;
          end
        end

        ST_MERGE: begin
          case (merge_phase)
            MG_SCAN: begin
              merge_taken <= merge_range;
              if (rr_granted) begin
                merge_request <= 1'b0;
                merge_phase <= MG_WAIT;
              end
            end
            // write with the last read, or in MG_WRITE when the slot must wait
            MG_WAIT: begin
              if (rr_rvalid) begin
                merge_left <= merge_rest;
                merge_pick <= merge_rest_pick;
                merge_lo <= merge_rest_lo;
                merge_hi <= merge_rest_hi;
                rr_chunk <= head_of(merge_rest_pick);
                merge_request <= merge_rest != 8'd0;
                merge_phase <= (merge_rest == 8'd0) ? MG_WRITE : MG_SCAN;
                if (merge_done) begin
                  merging <= 1'b0;
                  merge_phase <= MG_SCAN;
                  if (!pop) begin
                    state <= ST_RUN;
                  end
                end
              end
            end
            default: begin
              if (merge_done) begin
                merging <= 1'b0;
                merge_phase <= MG_SCAN;
                if (!pop) begin
                  state <= ST_RUN;
                end
              end
            end
          endcase
        end

        ST_DROP: begin
          if (items_done || (consume && word_last)) begin
            state <= pop ? ST_IDLE : ST_FIN;
          end
        end

        ST_FIN: begin
          case (fin_step)
            FIN_TRANS: begin
              if (fin_link_valid) begin
                if (rl_grant) begin
                  last_wait <= 1'b1;
                end
              end else if (last_wait) begin
                // the read is made only for a transfer write or a head write
                if (rl_rvalid) begin
                  last_wait <= 1'b0;
                  last_next <= rl_rdata[9:0];
                  last_tail <= rl_rdata[19:10];
                  fin_step <= trans_write ? FIN_TRANS_WRITE : (head_write_needed ? FIN_HEAD : FIN_FREE);
                end
              end
            end
            FIN_TRANS_WRITE: begin
              if (rl_grant) begin
                fin_step <= head_write_needed ? FIN_HEAD : (frees_left ? FIN_FREE : FIN_END);
              end
            end
            FIN_HEAD: begin
              if (!fin_link_valid || rl_grant) begin
                fin_step <= frees_left ? FIN_FREE : FIN_END;
              end
            end
            FIN_FREE: begin
              if (!reclaim_valid) begin
                fin_step <= FIN_END;
              end else if (reclaim_ready) begin
                if (free_is_junction) begin
                  junction_free <= junction_free & ~(8'd1 << free_index);
                end else begin
                  reclaim_left <= reclaim_left & ~(8'd1 << free_index);
                end
              end
            end
            default: begin
            end
          endcase
        end

        default: begin
        end
      endcase

      // the advance at the end of the run keeps the last position's junctions
      if (state == ST_RUN && run_to_fin && !plain) begin
        junction_free <= junction_free | (cur_cov & (cur_cov - 8'd1));
      end
    end
  end

  // The finish steps read the lookahead of the last position as the transition
  // past the kept range, so the run must have reached that position.
  always_ff @(posedge clk) begin
    if (!core_rst && state == ST_FIN && head.d.accept && !head.kempty) begin
      assert (cur_pos == head.pos_hi);
    end
  end

endmodule
