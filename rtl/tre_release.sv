// Release unit
module tre_release (
  input  logic         clk,
  input  logic         rst_n_port,

  // release descriptors from the resolver
  input  logic         desc_valid,
  input  logic [9:0]   desc_session,
  input  logic [31:0]  desc_rp,
  input  logic [11:0]  desc_len,
  input  logic [5:0]   desc_positions,
  input  logic [5:0]   desc_listed,
  output logic         desc_ready,

  // chunk numbers of the listed positions, up to two a cycle
  input  logic [1:0]   chunk_valid,
  input  logic [9:0]   chunk_first,
  input  logic [9:0]   chunk_second,
  output logic         chunk_ready,

  // final length of each run and the chunk its walk starts from
  input  logic         end_valid,
  input  logic [11:0]  end_len,
  input  logic [9:0]   end_walk,
  output logic         end_ready,

  // bytes written so far for the oldest unfinished run
  input  logic [11:0]  progress,

  // resolver write registers, for the first beat of a run still being written
  input  logic         wr_even_valid,
  input  logic [9:0]   wr_even_chunk,
  input  logic [255:0] wr_even_data,
  input  logic         wr_odd_valid,
  input  logic [9:0]   wr_odd_chunk,
  input  logic [255:0] wr_odd_data,

  // payload reads
  output logic         ld_even_valid,
  output logic [9:0]   ld_even_chunk,
  output logic         ld_odd_valid,
  output logic [9:0]   ld_odd_chunk,
  input  logic [7:0]   bank_busy,
  input  logic [255:0] ld_even_rdata,
  input  logic [255:0] ld_odd_rdata,

  // chain walk past the listed positions
  output logic         ll_valid,
  output logic [9:0]   ll_chunk,
  output logic [5:0]   ll_count,
  output logic         ll_hold,
  input  logic         ll_rvalid,
  input  logic [9:0]   ll_next,

  // chunk frees
  output logic         free0_valid,
  output logic [9:0]   free0_chunk,
  output logic         free1_valid,
  output logic [9:0]   free1_chunk,
  input  logic         free_ready,

  // egress port
  output logic         egr_tvalid,
  input  logic         egr_tready,
  output logic [255:0] egr_tdata,
  output logic [31:0]  egr_tkeep,
  output logic         egr_tlast,
  output logic [9:0]   egr_session,
  output logic [31:0]  egr_seq,

  // counter increment
  output logic [5:0]   tx_bytes
);

  // Own copy of the core reset
  logic core_rst;

  always_ff @(posedge clk) begin
    core_rst <= !rst_n_port;
  end

  localparam int DQ = 4;
  // The chunk list holds every listed position of a run, since a short segment's run
  // frees nothing past its last written byte until the resolver has finished it.
  localparam int CF = 64;
  localparam int CQ = 4;
  localparam int OQ = 4;

  // descriptor queue
  logic [9:0]   dq_session [DQ];
  logic [31:0]  dq_rp [DQ];
  logic [11:0]  dq_len [DQ];
  logic [5:0]   dq_positions [DQ];
  logic [5:0]   dq_listed [DQ];
  logic [6:0]   dq_beats [DQ];
  logic [6:0]   dq_high [DQ];
  logic [2:0]   dq_count;

  // chunk list and end queue
  logic [9:0]   cf_front [4];
  logic [3:0]   front_valid;
  logic [2:0]   front_count;
  logic [9:0]   cf_chunk [CF];
  logic [6:0]   cf_count;
  logic [5:0]   cf_rd;
  logic [5:0]   cf_wr;
  logic [9:0]   store_head [2];
  logic [5:0]   read_ahead;
  logic [9:0]   stage [2];
  logic [1:0]   stage_valid;
  logic [1:0]   from_stage;
  logic [1:0]   stage_direct;
  logic [2:0]   stage_filled;
  logic [9:0]   stage_fresh [2];
  logic [1:0]   to_store;
  logic [9:0]   store_first;
  logic [1:0]   arriving;
  logic [9:0]   arrive_chunk [2];
  logic [9:0]   fresh [2];
  logic [1:0]   store_take;
  logic [1:0]   direct;
  logic [2:0]   front_filled;
  logic [11:0]  ef_len [DQ];
  logic [9:0]   ef_walk [DQ];
  logic [6:0]   ef_beats [DQ];
  logic [6:0]   ef_high [DQ];
  logic [6:0]   desc_beats;
  logic [6:0]   desc_high;
  logic [6:0]   end_beats;
  logic [6:0]   end_high;
  logic [6:0]   run_beats;
  logic [6:0]   run_high;
  logic [2:0]   ef_count;

  // run state
  logic [6:0]   beat;
  logic         beat_zero;
  logic [5:0]   base_pos;
  logic [5:0]   walked;
  logic [9:0]   cq_chunk [CQ];
  logic [2:0]   cq_count;
  logic [2:0]   cq_grown;
  logic         walk_started;

  // read pipeline and output queue
  logic [2:0]   rp_valid;
  logic         rp_first [3];
  logic [4:0]   rp_shift [3];
  logic         rp_low_odd [3];
  logic         rp_high [3];
  logic [5:0]   rp_bytes [3];
  logic         rp_last [3];
  logic [9:0]   rp_session [3];
  logic [31:0]  rp_seq [3];
  logic [255:0] previous_word;
  logic [2:0]   rp_bypass;
  logic [255:0] bypass_word;
  logic         bypass_hit;
  logic         read_high;
  logic         high_written;
  logic         low_written;
  logic [3:0]   written_even;
  logic [3:0]   written_odd;
  logic [3:0]   busy_even;
  logic [3:0]   busy_odd;
  logic [3:0]   window0_pick;
  logic [3:0]   window1_pick;
  logic [3:0]   low_pick;
  logic [3:0]   high_pick;
  logic         low_busy;
  logic         high_busy;
  logic         banks_ok;

  logic [255:0] oq_data [OQ];
  logic [5:0]   oq_bytes [OQ];
  logic         oq_last [OQ];
  logic [9:0]   oq_session [OQ];
  logic [31:0]  oq_seq [OQ];
  logic [2:0]   oq_count;
  logic [1:0]   oq_rd;
  logic [1:0]   oq_wr;
  logic         oq_empty;
  logic [5:0]   out_bytes;
  logic [255:0] out_data;
  logic [31:0]  out_keep;
  logic         out_last;
  logic [9:0]   out_session;
  logic [31:0]  out_seq;
  logic [5:0]   out_count;

  // current run
  logic         active;
  logic         retire;
  logic [1:0]   head_index;
  logic [9:0]   head_session;
  logic [31:0]  head_rp;
  logic [11:0]  head_len;
  logic [6:0]   head_beats;
  logic [6:0]   head_high;
  logic [4:0]   head_end_len;
  logic [6:0]   head_end_beats;
  logic [6:0]   head_end_high;
  logic [9:0]   head_walk;
  logic         final_known;
  logic [4:0]   run_tail;
  logic [5:0]   listed;
  logic [5:0]   positions;
  logic [5:0]   fetch_pos;
  logic         beat_exists;
  logic         beat_ready;
  logic [4:0]   shift;
  logic [6:0]   low_word;
  logic [6:0]   high_word;
  logic         need_low;
  logic         need_high;
  logic [12:0]  beat_end;
  logic         low_second;
  logic         high_second;
  logic         in_list0;
  logic         in_list1;
  logic [9:0]   window0;
  logic [9:0]   window1;
  logic         window0_ok;
  logic         window1_ok;
  logic         block0;
  logic         block1;
  logic         chunks_here;
  logic [9:0]   low_chunk;
  logic [9:0]   high_chunk;
  logic [6:0]   next_low;
  logic         completes_base;
  logic [2:0]   inflight;
  logic         credit_ok;
  logic         slot_can;
  logic         slot_fire;
  logic [5:0]   beat_bytes;
  logic         beat_last;
  logic [31:0]  beat_seq;
  logic         sent;

  // queue traffic
  logic         pop0;
  logic         pop1;
  logic [1:0]   cf_pops;
  logic [1:0]   cq_pops;
  logic [5:0]   base_next;
  logic         run_done;

  // output stage
  logic         arrive;
  logic [255:0] low_data;
  logic [255:0] high_data;
  logic         low_from_even;
  logic         low_from_odd;
  logic         low_from_previous;
  logic         high_from_even;
  logic         high_from_odd;
  logic         high_from_bypass;
  logic [511:0] pair;
  logic [255:0] beat_data;
  logic         out_load;

  assign desc_ready = (dq_count < 3'(DQ)) || retire;
  // A register, ready when the store has room for two more even if nothing leaves it
  always_ff @(posedge clk) begin
    if (core_rst) begin
      chunk_ready <= 1'b1;
    end else begin
      chunk_ready <= (cf_count - {5'd0, store_take}) <= 7'(CF - 4);
    end
  end
  assign end_ready = (ef_count < 3'(DQ)) || retire;

  // beat selection for the head descriptor
  // A finished run leaves its queues one cycle later, from the retire register, and
  // until then the head is the entry behind it.
  assign head_index = retire ? 2'd1 : 2'd0;
  assign head_session = dq_session[head_index];
  assign head_rp = dq_rp[head_index];
  assign head_len = dq_len[head_index];
  assign head_beats = dq_beats[head_index];
  assign head_high = dq_high[head_index];
  assign head_end_len = ef_len[head_index][4:0];
  assign head_end_beats = ef_beats[head_index];
  assign head_end_high = ef_high[head_index];
  assign head_walk = ef_walk[head_index];

  assign active = dq_count > {2'd0, retire};
  assign final_known = ef_count > {2'd0, retire};
  assign run_tail = final_known ? head_end_len : head_len[4:0];
  assign listed = dq_listed[head_index];
  assign positions = dq_positions[head_index];
  assign fetch_pos = listed + walked;
  // Beat counts are worked out when a descriptor or end entry is queued: all beats,
  // and the beats that need a word beyond their first for an unaligned start.
  assign desc_beats = 7'((13'(desc_len) + 13'd31) >> 5);
  assign desc_high = (desc_len == 12'd0) ? 7'd0 : 7'((13'(desc_len) + 13'(desc_rp[4:0]) - 13'd1) >> 5);
  // The final length arrives late, so its word counts add the carry of the low five
  // bits to ready increments of the high bits.
  always_comb begin
    logic [6:0] words;
    logic [5:0] low_sum;
    words = end_len[11:5];
    low_sum = {1'b0, end_len[4:0]} + {1'b0, desc_rp[4:0]};
    end_beats = (end_len[4:0] != 5'd0) ? words + 7'd1 : words;
    if (end_len == 12'd0) begin
      end_high = 7'd0;
    end else if (low_sum == 6'd0) begin
      end_high = words - 7'd1;
    end else if (low_sum > 6'd32) begin
      end_high = words + 7'd1;
    end else begin
      end_high = words;
    end
  end
  assign run_beats = final_known ? head_end_beats : head_beats;
  assign run_high = final_known ? head_end_high : head_high;
  assign beat_exists = beat < run_beats;
  assign beat_end = {1'b0, beat, 5'd0} + 13'd33;
  assign beat_ready = final_known || (13'(progress) >= beat_end) || (progress >= head_len);
  assign shift = head_rp[4:0];
  assign low_word = {6'd0, head_rp[5]} + beat;
  assign high_word = low_word + 7'd1;
  assign need_low = beat_zero || (shift == 5'd0);
  assign need_high = (shift != 5'd0) && (beat < run_high);
  assign beat_last = (beat + 7'd1) >= run_beats;
  assign beat_bytes = (beat_last && run_tail != 5'd0) ? {1'b0, run_tail} : 6'd32;
  assign beat_seq = head_rp + {20'd0, beat, 5'd0};

  // Compare every chunk that can enter the window with the resolver's write registers
  // and look up its bank's state, so that the window picks ready flags instead of
  // comparing after its selects. Candidates: front 0 and 1, walked 0 and 1.
  always_comb begin
    logic [9:0] candidate [4];
    candidate[0] = cf_front[0];
    candidate[1] = cf_front[1];
    candidate[2] = cq_chunk[0];
    candidate[3] = cq_chunk[1];
    for (int c = 0; c < 4; c++) begin
      written_even[c] = wr_even_valid && (wr_even_chunk == candidate[c]);
      written_odd[c] = wr_odd_valid && (wr_odd_chunk == candidate[c]);
      busy_even[c] = bank_busy[{candidate[c][1:0], 1'b0}];
      busy_odd[c] = bank_busy[{candidate[c][1:0], 1'b1}];
    end
  end

  // the two lowest unfreed positions, from the list and then from the walk
  always_comb begin
    in_list0 = base_pos < listed;
    in_list1 = (base_pos + 6'd1) < listed;
    window0 = in_list0 ? cf_front[0] : cq_chunk[0];
    window0_pick = in_list0 ? 4'b0001 : 4'b0100;
    window0_ok = (base_pos < positions) && (in_list0 ? front_valid[0] : (cq_count >= 3'd1));
    if (in_list1) begin
      window1 = cf_front[1];
      window1_pick = 4'b0010;
      window1_ok = front_valid[1];
    end else if (in_list0) begin
      window1 = cq_chunk[0];
      window1_pick = 4'b0100;
      window1_ok = cq_count >= 3'd1;
    end else begin
      window1 = cq_chunk[1];
      window1_pick = 4'b1000;
      window1_ok = cq_count >= 3'd2;
    end
    if ((base_pos + 6'd1) >= positions) begin
      window1_ok = 1'b0;
    end
    // a chunk whose next field the walk still needs stays allocated
    block0 = ((base_pos + 6'd1) == fetch_pos) && (fetch_pos < positions);
    block1 = ((base_pos + 6'd2) == fetch_pos) && (fetch_pos < positions);
  end

  assign low_second = 6'(low_word >> 1) != base_pos;
  assign high_second = 6'(high_word >> 1) != base_pos;
  assign low_chunk = low_second ? window1 : window0;
  assign high_chunk = high_second ? window1 : window0;
  assign low_pick = low_second ? window1_pick : window0_pick;
  assign high_pick = high_second ? window1_pick : window0_pick;

  always_comb begin
    chunks_here = 1'b1;
    if (need_low && !(low_second ? window1_ok : window0_ok)) begin
      chunks_here = 1'b0;
    end
    if (need_high && !(high_second ? window1_ok : window0_ok)) begin
      chunks_here = 1'b0;
    end
  end

  assign next_low = need_high ? high_word + 7'd1 : low_word + 7'd1;
  assign completes_base = 6'(next_low >> 1) != base_pos;

  // keep room for every beat in flight
  always_comb begin
    inflight = 3'd0;
    for (int k = 0; k < 3; k++) begin
      inflight = inflight + {2'd0, rp_valid[k]};
    end
  end

  assign credit_ok = (inflight + oq_count + {2'd0, egr_tvalid}) < 3'd5;
  assign slot_can = active && beat_exists && beat_ready && chunks_here && credit_ok
                    && !(completes_base && (block0 || !free_ready));

  // Take the second word of a run's first beat from the resolver's write register
  // when it is being written in this cycle, which saves the cycle the bank write
  // would take before the word can be read.
  always_comb begin
    if (high_word[0]) begin
      high_written = |(high_pick & written_odd);
      high_busy = |(high_pick & busy_odd);
    end else begin
      high_written = |(high_pick & written_even);
      high_busy = |(high_pick & busy_even);
    end
    if (low_word[0]) begin
      low_written = |(low_pick & written_odd);
      low_busy = |(low_pick & busy_odd);
    end else begin
      low_written = |(low_pick & written_even);
      low_busy = |(low_pick & busy_even);
    end
    bypass_hit = high_written && beat_zero && need_high && (rp_bypass[1:0] == 2'b00);
  end

  assign read_high = need_high && !bypass_hit;

  // read only banks that take a read this cycle, and no word still in the write register
  assign banks_ok = !(need_low && (low_busy || low_written)) && !(read_high && (high_busy || high_written));
  assign slot_fire = slot_can && banks_ok;

  always_comb begin
    ld_even_valid = 1'b0;
    ld_odd_valid = 1'b0;
    ld_even_chunk = low_chunk;
    ld_odd_chunk = low_chunk;
    if (low_word[0]) begin
      ld_odd_valid = slot_fire && need_low;
      ld_even_valid = slot_fire && read_high;
      ld_even_chunk = high_chunk;
    end else begin
      ld_even_valid = slot_fire && need_low;
      ld_odd_valid = slot_fire && read_high;
      ld_odd_chunk = high_chunk;
    end
  end
  assign sent = final_known && (!beat_exists || (slot_fire && beat_last));

  // free up to two positions a cycle once their words are read
  always_comb begin
    pop0 = 1'b0;
    pop1 = 1'b0;
    if (active && free_ready) begin
      if (slot_fire && completes_base) begin
        pop0 = 1'b1;
      end
      if (sent && window0_ok && !block0) begin
        pop0 = 1'b1;
        pop1 = window1_ok && !block1;
      end
    end
    free0_valid = pop0;
    free0_chunk = window0;
    free1_valid = pop1;
    free1_chunk = window1;
    cf_pops = 2'd0;
    cq_pops = 2'd0;
    if (pop0 && in_list0) begin
      cf_pops = cf_pops + 2'd1;
    end
    if (pop0 && !in_list0) begin
      cq_pops = cq_pops + 2'd1;
    end
    if (pop1 && in_list1) begin
      cf_pops = cf_pops + 2'd1;
    end
    if (pop1 && !in_list1) begin
      cq_pops = cq_pops + 2'd1;
    end
    if (pop1) begin
      base_next = base_pos + 6'd2;
    end else if (pop0) begin
      base_next = base_pos + 6'd1;
    end else begin
      base_next = base_pos;
    end
  end

  // Start the walk past the listed positions once the resolver is done with the run.
  // The chunk manager streams the chunk numbers and pauses while the window is
  // nearly full, which leaves room for the reads it has in flight.
  assign ll_valid = active && final_known && !walk_started && (listed < positions);
  assign ll_chunk = head_walk;
  assign ll_count = positions - listed;
  assign ll_hold = cq_count >= 3'd3;

  // compare each possible base with the positions ahead of the pops
  always_comb begin
    logic ends_here;
    if (pop1) begin
      ends_here = (base_pos + 6'd2) == positions;
    end else if (pop0) begin
      ends_here = (base_pos + 6'd1) == positions;
    end else begin
      ends_here = base_pos == positions;
    end
    run_done = active && sent && ends_here;
  end

  // descriptor and end queues, with the pop as the last select of each entry
  always_ff @(posedge clk) begin
    if (core_rst) begin
      dq_count <= 3'd0;
      ef_count <= 3'd0;
    end else begin
      dq_count <= dq_count + {2'd0, desc_valid && desc_ready} - {2'd0, retire};
      ef_count <= ef_count + {2'd0, end_valid && end_ready} - {2'd0, retire};
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DQ; e++) begin
      logic desc_here;
      logic desc_next;
      logic end_here;
      logic end_next;
      desc_here = desc_valid && desc_ready && (dq_count == 3'(e));
      desc_next = desc_valid && desc_ready && (dq_count == 3'(e + 1));
      // the free end entry takes the end data whether or not it is valid
      end_here = end_ready && (ef_count == 3'(e));
      end_next = end_ready && (ef_count == 3'(e + 1));
      if (retire) begin
        if (desc_next) begin
          dq_session[e] <= desc_session;
          dq_rp[e] <= desc_rp;
          dq_len[e] <= desc_len;
          dq_positions[e] <= desc_positions;
          dq_listed[e] <= desc_listed;
          dq_beats[e] <= desc_beats;
          dq_high[e] <= desc_high;
        end else if (e < DQ - 1) begin
          dq_session[e] <= dq_session[(e + 1) % DQ];
          dq_rp[e] <= dq_rp[(e + 1) % DQ];
          dq_len[e] <= dq_len[(e + 1) % DQ];
          dq_positions[e] <= dq_positions[(e + 1) % DQ];
          dq_listed[e] <= dq_listed[(e + 1) % DQ];
          dq_beats[e] <= dq_beats[(e + 1) % DQ];
          dq_high[e] <= dq_high[(e + 1) % DQ];
        end
        if (end_next) begin
          ef_len[e] <= end_len;
          ef_walk[e] <= end_walk;
          ef_beats[e] <= end_beats;
          ef_high[e] <= end_high;
        end else if (e < DQ - 1) begin
          ef_len[e] <= ef_len[(e + 1) % DQ];
          ef_walk[e] <= ef_walk[(e + 1) % DQ];
          ef_beats[e] <= ef_beats[(e + 1) % DQ];
          ef_high[e] <= ef_high[(e + 1) % DQ];
        end
      end else begin
        if (desc_here) begin
          dq_session[e] <= desc_session;
          dq_rp[e] <= desc_rp;
          dq_len[e] <= desc_len;
          dq_positions[e] <= desc_positions;
          dq_listed[e] <= desc_listed;
          dq_beats[e] <= desc_beats;
          dq_high[e] <= desc_high;
        end
        if (end_here) begin
          ef_len[e] <= end_len;
          ef_walk[e] <= end_walk;
          ef_beats[e] <= end_beats;
          ef_high[e] <= end_high;
        end
      end
    end
  end

  // The chunk list is a circular store behind a stage of two registers and a front
  // of four, which the window reads. Each level refills from the one behind by its
  // own count at the start of the cycle, so that the store is read at its read
  // pointer alone and no read of it lies on the path to a slot. Arriving chunk
  // numbers skip the levels that are empty.
  always_comb begin
    logic [2:0] room;
    logic [1:0] stage_count;
    logic [1:0] stage_room;
    logic [1:0] rest;
    arrive_chunk[0] = chunk_valid[0] ? chunk_first : chunk_second;
    arrive_chunk[1] = chunk_second;
    arriving = chunk_ready ? {1'b0, chunk_valid[0]} + {1'b0, chunk_valid[1]} : 2'd0;
    room = 3'd4 - front_count;
    stage_count = {1'b0, stage_valid[0]} + {1'b0, stage_valid[1]};

    // stage to front, or arrivals straight in while the stage and the store are empty
    from_stage = (3'(stage_count) > room) ? room[1:0] : stage_count;
    direct = 2'd0;
    fresh[0] = stage[0];
    fresh[1] = stage[1];
    if (stage_count == 2'd0 && cf_count == 7'd0) begin
      fresh = arrive_chunk;
      direct = (3'(arriving) > room) ? room[1:0] : arriving;
    end

    // store to stage, or the other arrivals while the store is empty
    stage_room = 2'd2 - (stage_count - from_stage);
    store_take = 2'd0;
    stage_direct = 2'd0;
    rest = arriving - direct;
    stage_fresh[0] = store_head[0];
    stage_fresh[1] = store_head[1];
    if (cf_count != 7'd0) begin
      if (stage_room == 2'd2 && cf_count >= 7'd2) begin
        store_take = 2'd2;
      end else if (stage_room != 2'd0) begin
        store_take = 2'd1;
      end
    end else begin
      stage_fresh[0] = arrive_chunk[direct[0]];
      stage_fresh[1] = arrive_chunk[1];
      stage_direct = (rest > stage_room) ? stage_room : rest;
    end
    to_store = rest - stage_direct;
    store_first = arrive_chunk[direct[0] || stage_direct[0]];
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      front_valid <= 4'd0;
      stage_valid <= 2'b00;
      cf_count <= 7'd0;
      cf_rd <= 6'd0;
      read_ahead <= 6'd1;
      cf_wr <= 6'd0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        front_valid[j] <= 3'(j) + {1'b0, cf_pops} < front_filled;
      end
      for (int j = 0; j < 2; j++) begin
        stage_valid[j] <= 3'(j) + {1'b0, from_stage} < stage_filled;
      end
      cf_rd <= cf_rd + {4'd0, store_take};
      read_ahead <= cf_rd + {4'd0, store_take} + 6'd1;
      cf_wr <= cf_wr + {4'd0, to_store};
      cf_count <= cf_count + {5'd0, to_store} - {5'd0, store_take};
    end
  end

  assign front_count = {2'd0, front_valid[0]} + {2'd0, front_valid[1]} + {2'd0, front_valid[2]} + {2'd0, front_valid[3]};
  assign front_filled = front_count + {1'b0, from_stage} + {1'b0, direct};
  assign stage_filled = {2'd0, stage_valid[0]} + {2'd0, stage_valid[1]} + {1'b0, store_take} + {1'b0, stage_direct};

  // shift the front by the pops last, since they come from the slot decision
  always_ff @(posedge clk) begin
    logic [9:0] extended [6];
    for (int j = 0; j < 6; j++) begin
      extended[j] = fresh[0];
      if (j < 4 && 3'(j) < front_count) begin
        extended[j] = cf_front[j];
      end else if (3'(j) == front_count + 3'd1) begin
        extended[j] = fresh[1];
      end
    end
    for (int j = 0; j < 4; j++) begin
      cf_front[j] <= extended[j + int'(cf_pops)];
    end
  end

  // shift the stage by what the front takes and append what the store gives
  always_ff @(posedge clk) begin
    logic [9:0] extended [4];
    for (int j = 0; j < 4; j++) begin
      extended[j] = stage_fresh[0];
      if (j < 2 && stage_valid[j]) begin
        extended[j] = stage[j];
      end else if ((j == 1 && stage_valid == 2'b00) || (j == 2 && stage_valid == 2'b01) || j == 3) begin
        extended[j] = stage_fresh[1];
      end
    end
    for (int j = 0; j < 2; j++) begin
      stage[j] <= extended[j + int'(from_stage)];
    end
  end

  always_ff @(posedge clk) begin
    if (to_store != 2'd0) begin
      cf_chunk[cf_wr] <= store_first;
    end
    if (to_store == 2'd2) begin
      cf_chunk[cf_wr + 6'd1] <= arrive_chunk[1];
    end
  end

  assign store_head[0] = cf_chunk[cf_rd];
  assign store_head[1] = cf_chunk[read_ahead];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      retire <= 1'b0;
    end else begin
      retire <= run_done;
    end
  end

  // run state and walked chunks
  always_ff @(posedge clk) begin
    if (core_rst) begin
      beat <= 7'd0;
      beat_zero <= 1'b1;
      base_pos <= 6'd0;
      walked <= 6'd0;
      cq_count <= 3'd0;
      walk_started <= 1'b0;
    end else if (run_done) begin
      beat <= 7'd0;
      beat_zero <= 1'b1;
      base_pos <= 6'd0;
      walked <= 6'd0;
      cq_count <= 3'd0;
      walk_started <= 1'b0;
    end else begin
      if (ll_rvalid) begin
        walked <= walked + 6'd1;
      end
      case (cq_pops)
        2'd0: cq_count <= cq_grown;
        2'd1: cq_count <= cq_grown - 3'd1;
        default: cq_count <= cq_grown - 3'd2;
      endcase
      base_pos <= base_next;
      if (slot_fire) begin
        beat <= beat + 7'd1;
        beat_zero <= 1'b0;
      end
      if (ll_valid) begin
        walk_started <= 1'b1;
      end
    end
  end

  assign cq_grown = cq_count + {2'd0, ll_rvalid};

  // Append a walked chunk at the count from the start of the cycle and shift by the
  // pops last, since they come from the slot decision.
  always_ff @(posedge clk) begin
    logic [9:0] extended [CQ + 2];
    for (int j = 0; j < CQ + 2; j++) begin
      extended[j] = (j < CQ && 3'(j) < cq_count) ? cq_chunk[j] : ll_next;
    end
    for (int e = 0; e < CQ; e++) begin
      cq_chunk[e] <= extended[e + int'(cq_pops)];
    end
  end

  // beats in flight through the bank read
  always_ff @(posedge clk) begin
    if (core_rst) begin
      rp_valid <= 3'd0;
      rp_bypass <= 3'd0;
    end else begin
      rp_valid <= {rp_valid[1:0], slot_fire};
      rp_bypass <= {rp_bypass[1:0], slot_fire && bypass_hit};
    end
  end

  // Load the bypass word in every cycle that a bypass could fire. A fired bypass
  // blocks the next two, so its word stays until the beat arrives.
  always_ff @(posedge clk) begin
    if (beat_zero && rp_bypass[1:0] == 2'b00) begin
      bypass_word <= high_word[0] ? wr_odd_data : wr_even_data;
    end
  end

  // Carry the last flag only with a fired beat: egr_tlast is loaded from here while the port is idle, and a
  // stale unknown flag would reach it after reset.
  always_ff @(posedge clk) begin
    rp_first[0] <= beat_zero;
    rp_shift[0] <= shift;
    rp_low_odd[0] <= low_word[0];
    rp_high[0] <= need_high;
    rp_bytes[0] <= beat_bytes;
    rp_last[0] <= beat_last && slot_fire;
    rp_session[0] <= head_session;
    rp_seq[0] <= beat_seq;
    for (int k = 1; k < 3; k++) begin
      rp_first[k] <= rp_first[k - 1];
      rp_shift[k] <= rp_shift[k - 1];
      rp_low_odd[k] <= rp_low_odd[k - 1];
      rp_high[k] <= rp_high[k - 1];
      rp_bytes[k] <= rp_bytes[k - 1];
      rp_last[k] <= rp_last[k - 1];
      rp_session[k] <= rp_session[k - 1];
      rp_seq[k] <= rp_seq[k - 1];
    end
  end

  // rotate each beat back to byte 0
  assign arrive = rp_valid[2];

  // Decide the word selects a cycle ahead, one-hot, so that each is one register
  // and the read data passes a single and-or before the rotation.
  always_ff @(posedge clk) begin
    logic from_bank;
    from_bank = rp_first[1] || (rp_shift[1] == 5'd0);
    low_from_even <= from_bank && !rp_low_odd[1];
    low_from_odd <= from_bank && rp_low_odd[1];
    low_from_previous <= !from_bank;
    high_from_even <= !rp_bypass[1] && rp_low_odd[1];
    high_from_odd <= !rp_bypass[1] && !rp_low_odd[1];
    high_from_bypass <= rp_bypass[1];
  end

  always_comb begin
    low_data = ({256{low_from_even}} & ld_even_rdata) | ({256{low_from_odd}} & ld_odd_rdata)
               | ({256{low_from_previous}} & previous_word);
    high_data = ({256{high_from_even}} & ld_even_rdata) | ({256{high_from_odd}} & ld_odd_rdata)
                | ({256{high_from_bypass}} & bypass_word);
    pair = {high_data, low_data};
    beat_data = 256'(pair >> {rp_shift[2], 3'd0});
  end

  always_ff @(posedge clk) begin
    if (arrive && rp_high[2]) begin
      previous_word <= high_data;
    end
  end

  // Output queue, circular. Every arriving beat is written at the write pointer
  // whatever the port does, and egr_tready only moves the read pointer and loads the
  // port registers, each from registers or from the arriving beat, so that the
  // ready input passes through no more than the load select.
  assign out_load = !egr_tvalid || egr_tready;
  assign oq_empty = oq_count == 3'd0;

  always_ff @(posedge clk) begin
    if (arrive) begin
      oq_data[oq_wr] <= beat_data;
      oq_bytes[oq_wr] <= rp_bytes[2];
      oq_last[oq_wr] <= rp_last[2];
      oq_session[oq_wr] <= rp_session[2];
      oq_seq[oq_wr] <= rp_seq[2];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      oq_count <= 3'd0;
      oq_rd <= 2'd0;
      oq_wr <= 2'd0;
      egr_tvalid <= 1'b0;
    end else begin
      oq_wr <= oq_wr + {1'b0, arrive};
      if (out_load && (!oq_empty || arrive)) begin
        oq_rd <= oq_rd + 2'd1;
        oq_count <= oq_count + {2'd0, arrive} - 3'd1;
        egr_tvalid <= 1'b1;
      end else begin
        oq_count <= oq_count + {2'd0, arrive};
        if (out_load) begin
          egr_tvalid <= 1'b0;
        end
      end
    end
  end

  // The next port values, cleared in reset, are ready before egr_tready arrives, which
  // then drives only the load select.
  always_comb begin
    if (oq_empty) begin
      out_data = beat_data;
      out_keep = 32'((33'd1 << rp_bytes[2]) - 33'd1);
      out_last = rp_last[2];
      out_session = rp_session[2];
      out_seq = rp_seq[2];
      out_count = rp_bytes[2];
    end else begin
      out_data = oq_data[oq_rd];
      out_keep = 32'((33'd1 << oq_bytes[oq_rd]) - 33'd1);
      out_last = oq_last[oq_rd];
      out_session = oq_session[oq_rd];
      out_seq = oq_seq[oq_rd];
      out_count = oq_bytes[oq_rd];
    end
    if (core_rst) begin
      out_data = '0;
      out_keep = '0;
      out_last = 1'b0;
      out_session = '0;
      out_seq = '0;
      out_count = 6'd0;
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (out_load || core_rst) begin
      egr_tdata <= out_data;
      egr_tkeep <= out_keep;
      egr_tlast <= out_last;
      egr_session <= out_session;
      egr_seq <= out_seq;
      out_bytes <= out_count;
    end
  end

  // bytes sent
  always_ff @(posedge clk) begin
    if (core_rst) begin
      tx_bytes <= 6'd0;
    end else if (egr_tvalid && egr_tready) begin
      tx_bytes <= out_bytes;
    end else begin
      tx_bytes <= 6'd0;
    end
  end

endmodule
