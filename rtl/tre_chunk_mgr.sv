// Chunk manager
module tre_chunk_mgr (
  input  logic              clk,
  input  logic              rst_n_port,
  output logic              init_done,

  // lanes
  output logic              head_valid,
  output logic [9:0]        head_chunk,
  input  logic              head_take,
  input  logic              reserve_add_valid,
  input  logic [5:0]        reserve_add,
  output logic [10:0]       avail_chunks,
  output logic [10:0]       free_chunks,

  // resolver allocation and reservation return
  output logic              alloc_valid,
  output logic [9:0]        alloc_chunk,
  input  logic              alloc_take,
  input  logic              alloc_reserved,
  input  logic              reserve_return_valid,
  input  logic [5:0]        reserve_return,

  // release frees
  input  logic              free0_valid,
  input  logic [9:0]        free0_chunk,
  input  logic              free1_valid,
  input  logic [9:0]        free1_chunk,
  output logic              free_ready,

  // chains to free without sending
  input  logic              reclaim_valid,
  input  tre_pkg::reclaim_t reclaim,
  output logic              reclaim_ready,

  // resolver link port
  input  logic              rl_valid,
  input  logic              rl_write,
  input  logic [9:0]        rl_chunk,
  input  logic [31:0]       rl_wdata,
  output logic              rl_grant,
  output logic              rl_rvalid,
  output logic [19:0]       rl_rdata,

  // release chain walk: the next fields of ll_count chunks from ll_chunk onwards
  input  logic              ll_valid,
  input  logic [9:0]        ll_chunk,
  input  logic [5:0]        ll_count,
  input  logic              ll_hold,
  output logic              ll_rvalid,
  output logic [9:0]        ll_next
);

  // Own copy of the core reset
  logic core_rst;

  always_ff @(posedge clk) begin
    core_rst <= !rst_n_port;
  end

  localparam int QDEPTH = 8;
  localparam int RQ = 32;

  localparam logic [2:0] TAG_NONE = 3'd0;
  localparam logic [2:0] TAG_RESOLVER = 3'd1;
  localparam logic [2:0] TAG_RELEASE = 3'd2;
  localparam logic [2:0] TAG_FILL = 3'd3;
  localparam logic [2:0] TAG_RECLAIM = 3'd4;

  localparam logic [1:0] RC_IDLE = 2'd0;
  localparam logic [1:0] RC_READ = 2'd1;
  localparam logic [1:0] RC_WAIT = 2'd2;
  localparam logic [1:0] RC_WRITE = 2'd3;

  // ready queues and threaded lists
  logic [7:0]  queue [4][QDEPTH];
  logic [2:0]  queue_rd [4];
  logic [2:0]  queue_wr [4];
  logic [3:0]  queue_count [4];
  logic [7:0]  list_head [4];
  logic [8:0]  list_count [4];
  logic [3:0]  fill_pending;

  // initialization
  logic        init_active;
  logic [7:0]  init_row;

  // prefetched chunks, two for the lanes and two for the resolver
  logic [1:0]  head_full;
  logic [9:0]  head_entry [2];
  logic [1:0]  alloc_full;
  logic [9:0]  alloc_entry [2];
  logic [1:0]  rotate;
  logic [1:0]  head_left;
  logic [1:0]  alloc_left;
  logic [9:0]  head_kept;
  logic [9:0]  alloc_kept;

  // counts
  logic [10:0] free_count;
  logic [7:0]  free_change;
  logic signed [12:0] avail_count;
  logic [1:0]  free_in;
  logic [1:0]  take_out;
  logic signed [12:0] avail_delta;
  logic signed [12:0] avail_early;
  logic signed [12:0] avail_next;

  // reclaim queue and walker
  tre_pkg::reclaim_t reclaim_queue [RQ];
  logic [4:0]  reclaim_rd;
  logic [4:0]  reclaim_wr;
  logic [5:0]  reclaim_count;
  logic        reclaim_pop;
  tre_pkg::reclaim_t reclaim_oldest;
  logic [1:0]  reclaim_state;
  logic [9:0]  reclaim_chunk;
  logic [9:0]  reclaim_next;
  logic [5:0]  reclaim_left;

  // release link request
  logic        walk_phase;
  logic [5:0]  walk_left;
  logic [9:0]  walk_chunk;
  logic        walk_fresh;
  logic        walk_sent;
  logic [1:0]  walk_bank;
  logic        walk_slot;
  logic [9:0]  walk_address;

  // link banks
  logic [3:0]  link_ce;
  logic [3:0]  link_we;
  logic [7:0]  link_addr [4];
  logic [31:0] link_wdata [4];
  logic [2:0]  link_tag [4];
  logic [2:0]  link_tag_read [4];
  logic [2:0]  link_tag_out [4];
  logic [31:0] link_macro_rdata [4];
  logic [31:0] link_rdata [4];

  // per-bank requests
  logic [3:0]  resolver_hit;
  logic [3:0]  release_hit;
  logic [3:0]  fill_request;
  logic [3:0]  spill_request;
  logic [3:0]  fill_grant;
  logic [3:0]  spill_grant;
  logic        reclaim_request;
  logic        reclaim_is_write;
  logic        reclaim_grant;
  logic        reclaim_issued;
  logic [1:0]  walker_state;
  logic [9:0]  walker_chunk;
  logic [5:0]  walker_left;
  logic [3:0]  list_link;
  logic [7:0]  list_link_chunk [4];
  logic [3:0]  reclaim_hit;
  logic [3:0]  other_valid;
  logic [3:0]  other_we;
  logic [2:0]  other_tag [4];
  logic [7:0]  other_addr [4];

  // queue traffic
  logic [3:0]  queue_ready;
  logic [3:0]  queue_two;
  logic [3:0]  first_pick;
  logic [3:0]  second_pick;
  logic        first_valid;
  logic        second_valid;
  logic        second_same;
  logic [1:0]  first_bank;
  logic [9:0]  first_chunk;
  logic [9:0]  second_chunk;
  logic [7:0]  queue_oldest [4];
  logic [7:0]  queue_second [4];
  logic        head_want;
  logic        alloc_want;
  logic        head_first;
  logic [3:0]  head_pick;
  logic [3:0]  alloc_pick;
  logic        head_cand_valid;
  logic        alloc_cand_valid;
  logic [9:0]  head_cand_chunk;
  logic [9:0]  alloc_cand_chunk;
  logic        head_fill;
  logic        alloc_fill;
  logic [3:0]  fill_push;
  logic [3:0]  spill_pending;
  logic [7:0]  spill_chunk [4];
  logic [1:0]  queue_pops [4];
  logic [3:0]  free0_hit;
  logic [3:0]  free1_hit;
  logic [7:0]  free0_hold;
  logic [7:0]  free1_hold;
  logic        head_take_hold;
  logic        alloc_take_hold;
  logic        alloc_reserved_hold;
  logic [5:0]  reclaim_hold;
  logic [5:0]  return_hold;

  // pick the two ready chunks that refill the prefetch registers
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      queue_ready[b] = queue_count[b] != 4'd0;
      queue_two[b] = queue_count[b] >= 4'd2;
      queue_oldest[b] = queue[b][queue_rd[b]];
      queue_second[b] = queue[b][queue_rd[b] + 3'd1];
    end
  end

  // Rank each bank by the ready banks ahead of it from the rotation point, so that
  // the picks are one-hot and no bank number has to be decoded again.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] distance;
      logic [1:0] ahead;
      distance = 2'(b) - rotate;
      ahead = 2'd0;
      for (int k = 1; k < 4; k++) begin
        if (k <= int'(distance) && queue_ready[(b + 4 - k) % 4] && ahead != 2'd2) begin
          ahead = ahead + 2'd1;
        end
      end
      first_pick[b] = queue_ready[b] && (ahead == 2'd0);
      second_pick[b] = queue_ready[b] && (ahead == 2'd1);
    end
    first_valid = |queue_ready;
    second_same = (second_pick == 4'd0) && ((first_pick & queue_two) != 4'd0);
    second_valid = (second_pick != 4'd0) || second_same;
    if (second_same) begin
      second_pick = first_pick;
    end
    first_bank = 2'd0;
    first_chunk = '0;
    second_chunk = '0;
    for (int b = 0; b < 4; b++) begin
      if (first_pick[b]) begin
        first_bank = 2'(b);
        first_chunk = first_chunk | {queue_oldest[b], 2'(b)};
      end
      if (second_pick[b]) begin
        second_chunk = second_chunk | {second_same ? queue_second[b] : queue_oldest[b], 2'(b)};
      end
    end
  end

  // The takes arrive late from the lanes and the resolver, so each is only held in a
  // register. In the next cycle the taken entry still sits in front and the second
  // one is offered, and the registers shift and refill from the held takes alone.
  always_comb begin
    head_left = head_take_hold ? {1'b0, head_full[1]} : head_full;
    alloc_left = alloc_take_hold ? {1'b0, alloc_full[1]} : alloc_full;
    head_kept = head_take_hold ? head_entry[1] : head_entry[0];
    alloc_kept = alloc_take_hold ? alloc_entry[1] : alloc_entry[0];
  end

  assign head_want = !head_left[1];
  assign alloc_want = !alloc_left[1];
  assign head_first = head_want && (!alloc_want || !head_left[0] || alloc_left[0]);
  assign head_pick = head_first ? first_pick : second_pick;
  assign alloc_pick = head_first ? second_pick : first_pick;
  assign head_cand_valid = head_first ? first_valid : second_valid;
  assign alloc_cand_valid = head_first ? second_valid : first_valid;
  assign head_cand_chunk = head_first ? first_chunk : second_chunk;
  assign alloc_cand_chunk = head_first ? second_chunk : first_chunk;
  assign head_fill = head_want && head_cand_valid && !init_active;
  assign alloc_fill = alloc_want && alloc_cand_valid && !init_active;

  // prefetch registers
  always_ff @(posedge clk) begin
    if (core_rst) begin
      head_full <= 2'b00;
      alloc_full <= 2'b00;
      rotate <= 2'd0;
    end else begin
      head_full <= {head_left[1] || (head_left[0] && head_fill), head_left[0] || head_fill};
      alloc_full <= {alloc_left[1] || (alloc_left[0] && alloc_fill), alloc_left[0] || alloc_fill};
      if (head_fill || alloc_fill) begin
        rotate <= first_bank + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    head_entry[0] <= head_left[0] ? head_kept : head_cand_chunk;
    if (head_fill) begin
      head_entry[1] <= head_cand_chunk;
    end
    alloc_entry[0] <= alloc_left[0] ? alloc_kept : alloc_cand_chunk;
    if (alloc_fill) begin
      alloc_entry[1] <= alloc_cand_chunk;
    end
  end

  assign head_valid = head_left[0];
  assign head_chunk = head_kept;
  assign alloc_valid = alloc_left[0];
  assign alloc_chunk = alloc_kept;

  // link requests per bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      resolver_hit[b] = rl_valid && (rl_chunk[1:0] == b[1:0]) && !init_active && !walk_slot;
      release_hit[b] = walk_slot && (walk_address[1:0] == b[1:0]);
      reclaim_hit[b] = reclaim_request && (walker_chunk[1:0] == b[1:0]);
    end
  end

  assign rl_grant = rl_valid && !init_active && !walk_slot;

  // A chain walk owns every link bank in each second cycle and takes the next
  // address straight from the macro that it read two cycles before, so that it
  // follows one link every two cycles. The slot is decided from registers only,
  // so the other requesters never wait on the macro output.
  assign walk_slot = walk_phase && (walk_left != 6'd0) && !ll_hold;
  assign walk_address = walk_fresh ? link_macro_rdata[walk_bank][9:0] : walk_chunk;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      walk_phase <= 1'b0;
      walk_left <= 6'd0;
      walk_sent <= 1'b0;
      walk_fresh <= 1'b0;
    end else begin
      walk_sent <= walk_slot;
      walk_fresh <= walk_sent;
      if (ll_valid) begin
        walk_phase <= 1'b1;
        walk_left <= ll_count;
      end else begin
        walk_phase <= !walk_slot;
        if (walk_slot) begin
          walk_left <= walk_left - 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ll_valid) begin
      walk_chunk <= ll_chunk;
    end else if (walk_fresh) begin
      walk_chunk <= link_macro_rdata[walk_bank][9:0];
    end
    if (walk_slot) begin
      walk_bank <= walk_address[1:0];
    end
  end

  // Refill from and spill to the threaded lists. The queue side of both is decided
  // from registers: a spill moves the newest entry to its own register at once and
  // then waits for the link bank, and a granted refill pushes the list head one
  // cycle later. The resolver's late link request then reaches no queue entry.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fill_request[b] = !init_active && !fill_pending[b] && !spill_pending[b] && !list_link[b]
                        && (queue_count[b] <= 4'd2) && (list_count[b] != 9'd0);
      spill_request[b] = !init_active && !fill_pending[b] && !spill_pending[b] && (queue_count[b] >= 4'd6);
      fill_grant[b] = fill_request[b] && !resolver_hit[b] && !walk_slot;
      spill_grant[b] = spill_pending[b] && !list_link[b] && !resolver_hit[b] && !walk_slot;
    end
  end

  // queue pops for the prefetch registers
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      queue_pops[b] = {1'b0, head_fill && head_pick[b]} + {1'b0, alloc_fill && alloc_pick[b]};
    end
  end

  // Register the release frees before they enter the ready queues, so that the
  // release unit's late decision reaches only a register here. The queue room
  // counts the frees and the refill still in registers.
  always_comb begin
    free_ready = !init_active;
    for (int b = 0; b < 4; b++) begin
      if (queue_count[b] + {3'd0, free0_hit[b]} + {3'd0, free1_hit[b]} + {3'd0, fill_push[b]} > 4'd6) begin
        free_ready = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      free0_hit <= 4'd0;
      free1_hit <= 4'd0;
      head_take_hold <= 1'b0;
      alloc_take_hold <= 1'b0;
      alloc_reserved_hold <= 1'b0;
      reclaim_hold <= 6'd0;
      return_hold <= 6'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        free0_hit[b] <= free_ready && free0_valid && (free0_chunk[1:0] == b[1:0]);
        free1_hit[b] <= free_ready && free1_valid && (free1_chunk[1:0] == b[1:0]);
      end
      head_take_hold <= head_take;
      alloc_take_hold <= alloc_take;
      alloc_reserved_hold <= alloc_take && alloc_reserved;
      reclaim_hold <= (reclaim_valid && reclaim_ready) ? reclaim.positions : 6'd0;
      return_hold <= reserve_return_valid ? reserve_return : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (free0_valid) begin
      free0_hold <= free0_chunk[9:2];
    end
    if (free1_valid) begin
      free1_hold <= free1_chunk[9:2];
    end
  end

  // ready queues, circular
  always_ff @(posedge clk) begin
    if (core_rst) begin
      for (int b = 0; b < 4; b++) begin
        queue_count[b] <= 4'd0;
        queue_rd[b] <= 3'd0;
        queue_wr[b] <= 3'd0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        logic [2:0] slot;
        logic [3:0] pushes;
        slot = queue_wr[b];
        pushes = 4'd0;
        // a spill takes the newest entry, so it never meets the pops at the oldest
        if (spill_request[b]) begin
          slot = slot - 3'd1;
        end
        if (fill_push[b]) begin
          queue[b][slot] <= list_head[b];
          slot = slot + 3'd1;
          pushes = pushes + 4'd1;
        end
        if (free0_hit[b]) begin
          queue[b][slot] <= free0_hold;
          slot = slot + 3'd1;
          pushes = pushes + 4'd1;
        end
        if (free1_hit[b]) begin
          queue[b][slot] <= free1_hold;
          slot = slot + 3'd1;
          pushes = pushes + 4'd1;
        end
        queue_wr[b] <= slot;
        queue_rd[b] <= queue_rd[b] + {1'b0, queue_pops[b]};
        queue_count[b] <= queue_count[b] + pushes - {2'd0, queue_pops[b]} - {3'd0, spill_request[b]};
      end
    end
  end

  // threaded list heads
  always_ff @(posedge clk) begin
    if (core_rst) begin
      for (int b = 0; b < 4; b++) begin
        list_head[b] <= 8'd0;
        list_count[b] <= 9'd256;
        fill_pending[b] <= 1'b0;
        fill_push[b] <= 1'b0;
        spill_pending[b] <= 1'b0;
        list_link[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        fill_push[b] <= fill_grant[b];
        list_link[b] <= spill_grant[b] || (reclaim_grant && reclaim_is_write && reclaim_hit[b]);
        if (spill_request[b]) begin
          spill_pending[b] <= 1'b1;
        end else if (spill_grant[b]) begin
          spill_pending[b] <= 1'b0;
        end
        if (fill_grant[b]) begin
          fill_pending[b] <= 1'b1;
        end else if (link_tag_out[b] == TAG_FILL) begin
          fill_pending[b] <= 1'b0;
        end
        if (link_tag_out[b] == TAG_FILL) begin
          list_head[b] <= link_rdata[b][9:2];
        end else if (list_link[b]) begin
          list_head[b] <= list_link_chunk[b];
        end
        if (fill_push[b]) begin
          list_count[b] <= list_count[b] - 9'd1;
        end else if (list_link[b]) begin
          list_count[b] <= list_count[b] + 9'd1;
        end
      end
    end
  end

  // A spill or a reclaim write links its chunk in front of the list a cycle after
  // its grant, from registers, and no other list operation takes the bank meanwhile.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      list_link_chunk[b] <= spill_pending[b] ? spill_chunk[b] : walker_chunk[9:2];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (spill_request[b]) begin
        spill_chunk[b] <= queue[b][queue_wr[b] - 3'd1];
      end
    end
  end

  // build the threaded lists after reset
  always_ff @(posedge clk) begin
    if (core_rst) begin
      init_active <= 1'b1;
      init_row <= 8'd0;
      init_done <= 1'b0;
    end else if (init_active) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'd255) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // Reclaim queue, circular. A chain counts as free when it enters the queue, so the
  // free count is whole once the decision that freed it has finished, while the
  // walker threads its chunks onto the lists in idle link cycles.
  assign reclaim_ready = reclaim_count < 6'(RQ);
  assign reclaim_oldest = reclaim_queue[reclaim_rd];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      reclaim_count <= 6'd0;
      reclaim_rd <= 5'd0;
      reclaim_wr <= 5'd0;
    end else begin
      reclaim_rd <= reclaim_rd + {4'd0, reclaim_pop};
      reclaim_wr <= reclaim_wr + {4'd0, reclaim_valid && reclaim_ready};
      reclaim_count <= reclaim_count + {5'd0, reclaim_valid && reclaim_ready} - {5'd0, reclaim_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (reclaim_valid && reclaim_ready) begin
      reclaim_queue[reclaim_wr] <= reclaim;
    end
  end

  // Walk a reclaimed chain, one chunk onto its threaded list at a time. A grant is
  // held in a register and the walker's state moves on from it in the next cycle, so
  // the resolver's late request reaches no walker register. Until then the state is
  // read through the step that the grant makes.
  always_comb begin
    walker_state = reclaim_state;
    walker_chunk = reclaim_chunk;
    walker_left = reclaim_left;
    if (reclaim_issued && reclaim_state == RC_READ) begin
      walker_state = RC_WAIT;
    end else if (reclaim_issued && reclaim_state == RC_WRITE) begin
      walker_left = reclaim_left - 6'd1;
      walker_chunk = reclaim_next;
      if (reclaim_left == 6'd1) begin
        walker_state = RC_IDLE;
      end else if (reclaim_left == 6'd2) begin
        walker_state = RC_WRITE;
      end else begin
        walker_state = RC_READ;
      end
    end
  end

  assign reclaim_pop = (walker_state == RC_IDLE) && (reclaim_count != 6'd0);
  assign reclaim_request = (walker_state == RC_READ) || (walker_state == RC_WRITE && !fill_pending[walker_chunk[1:0]]);
  assign reclaim_is_write = walker_state == RC_WRITE;

  // The walker's bank is free of every request but the resolver's from registers, so
  // the resolver's late request only takes the grant away at the end.
  always_comb begin
    logic bank_free;
    logic [1:0] bank;
    bank = walker_chunk[1:0];
    bank_free = reclaim_request && !walk_slot && !fill_request[bank] && !spill_pending[bank] && !list_link[bank]
                && !init_active;
    reclaim_grant = bank_free && !(rl_valid && rl_chunk[1:0] == bank);
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      reclaim_state <= RC_IDLE;
      reclaim_chunk <= 10'd0;
      reclaim_next <= 10'd0;
      reclaim_left <= 6'd0;
      reclaim_issued <= 1'b0;
    end else begin
      reclaim_issued <= reclaim_grant;
      reclaim_state <= walker_state;
      reclaim_chunk <= walker_chunk;
      reclaim_left <= walker_left;
      if (reclaim_pop && reclaim_oldest.positions != 6'd0) begin
        reclaim_chunk <= reclaim_oldest.head;
        reclaim_left <= reclaim_oldest.positions;
        if (reclaim_oldest.positions == 6'd1) begin
          reclaim_state <= RC_WRITE;
        end else begin
          reclaim_state <= RC_READ;
        end
      end
      if (walker_state == RC_WAIT) begin
        for (int b = 0; b < 4; b++) begin
          if (link_tag_out[b] == TAG_RECLAIM) begin
            reclaim_next <= link_rdata[b][9:0];
            reclaim_state <= RC_WRITE;
          end
        end
      end
    end
  end

  // Requests other than the resolver's, which is the latest and goes first, so that
  // its hit selects between two ready values at the end.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      other_valid[b] = 1'b1;
      other_we[b] = 1'b0;
      other_tag[b] = TAG_NONE;
      other_addr[b] = walker_chunk[9:2];
      if (release_hit[b]) begin
        other_tag[b] = TAG_RELEASE;
        other_addr[b] = walk_address[9:2];
      end else if (walk_slot) begin
        other_valid[b] = 1'b0;
      end else if (fill_request[b]) begin
        other_tag[b] = TAG_FILL;
        other_addr[b] = list_head[b];
      end else if (spill_pending[b]) begin
        other_we[b] = 1'b1;
        other_addr[b] = spill_chunk[b];
      end else if (reclaim_hit[b] && !init_active) begin
        other_we[b] = reclaim_is_write;
        other_tag[b] = reclaim_is_write ? TAG_NONE : TAG_RECLAIM;
      end else begin
        other_valid[b] = 1'b0;
      end
    end
  end

  // link bank input registers
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (core_rst) begin
        link_ce[b] <= 1'b0;
        link_we[b] <= 1'b0;
        link_tag[b] <= TAG_NONE;
      end else if (init_active) begin
        link_ce[b] <= 1'b1;
        link_we[b] <= 1'b1;
        link_tag[b] <= TAG_NONE;
      end else if (resolver_hit[b]) begin
        link_ce[b] <= 1'b1;
        link_we[b] <= rl_write;
        link_tag[b] <= rl_write ? TAG_NONE : TAG_RESOLVER;
      end else begin
        link_ce[b] <= other_valid[b];
        link_we[b] <= other_we[b];
        link_tag[b] <= other_tag[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (init_active) begin
        link_addr[b] <= init_row;
        link_wdata[b] <= {22'd0, init_row + 8'd1, b[1:0]};
      end else if (resolver_hit[b]) begin
        link_addr[b] <= rl_chunk[9:2];
        link_wdata[b] <= rl_wdata;
      end else begin
        link_addr[b] <= other_addr[b];
        link_wdata[b] <= {22'd0, list_head[b], b[1:0]};
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_link
    tre_sram_256x32 u_link_ram (
      .clk   (clk),
      .ce    (link_ce[b]),
      .we    (link_we[b]),
      .addr  (link_addr[b]),
      .wdata (link_wdata[b]),
      .rdata (link_macro_rdata[b])
    );
  end

  // link bank output registers
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (core_rst) begin
        link_tag_read[b] <= TAG_NONE;
        link_tag_out[b] <= TAG_NONE;
      end else begin
        link_tag_read[b] <= link_tag[b];
        link_tag_out[b] <= link_tag_read[b];
      end
      if (link_tag_read[b] != TAG_NONE) begin
        link_rdata[b] <= link_macro_rdata[b];
      end
    end
  end

  // return read data
  always_comb begin
    rl_rvalid = 1'b0;
    ll_rvalid = 1'b0;
    rl_rdata = '0;
    ll_next = '0;
    for (int b = 0; b < 4; b++) begin
      if (link_tag_out[b] == TAG_RESOLVER) begin
        rl_rvalid = 1'b1;
        rl_rdata = rl_rdata | link_rdata[b][19:0];
      end
      if (link_tag_out[b] == TAG_RELEASE) begin
        ll_rvalid = 1'b1;
        ll_next = ll_next | link_rdata[b][9:0];
      end
    end
  end

  // Track the available count directly: an allocation against a reservation takes
  // one from the free count and one from the reserved count, so it leaves it alone.
  // Takes, frees and returned reservations count one cycle late, from their
  // registers. New reservations count at once, because the next lane's chunk check
  // must see them, so they are taken from a sum of registers at the end.
  always_comb begin
    free_in = {1'b0, |free0_hit} + {1'b0, |free1_hit};
    take_out = {1'b0, head_take_hold} + {1'b0, alloc_take_hold};
    avail_delta = 13'(signed'({1'b0, free_in})) + 13'(signed'({1'b0, reclaim_hold}))
                  - 13'(signed'({1'b0, take_out})) + 13'(signed'({1'b0, alloc_reserved_hold}))
                  + 13'(signed'({1'b0, return_hold}));
    avail_early = avail_count + avail_delta;
    avail_next = avail_early - 13'(signed'({1'b0, reserve_add_valid ? reserve_add : 6'd0}));
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      free_count <= 11'd1024;
      free_change <= 8'd0;
      avail_count <= 13'sd1024;
      avail_chunks <= 11'd1024;
    end else begin
      // the status count takes its change a cycle later still, from a register
      free_change <= {6'd0, free_in} + {2'd0, reclaim_hold} - {6'd0, take_out};
      free_count <= free_count + {{3{free_change[7]}}, free_change};
      avail_count <= avail_next;
      avail_chunks <= avail_next[12] ? 11'd0 : avail_next[10:0];
    end
  end

  assign free_chunks = free_count;

endmodule
