// Stream normalizer reference model

package tre_model_pkg;

  localparam int SESSIONS = 1024;
  localparam int CHUNKS = 1024;
  localparam int MAX_LENGTH = 2048;
  // Chunks of a run or a reclaim are taken as free again this many cycles after its last beat
  localparam int FREE_DELAY = 1000;

  typedef struct {
    bit [9:0]   session;
    bit [31:0]  seq;
    bit [31:0]  keep;
    bit [255:0] data;
    bit         last;
  } egress_beat_t;

  typedef struct {
    bit [255:0] data;
    bit         last;
    bit         header;
    bit [9:0]   session;
    bit [31:0]  seq;
    bit [11:0]  length;
    bit         open;
    bit         close;
    int         segment;
    bit         segment_end;
    int         gap;
  } ingress_beat_t;

  // Outcome of one register access
  typedef struct {
    bit [31:0] data;
    bit [31:0] mask;
    bit [1:0]  resp;
  } register_read_t;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  function automatic int positions(bit [31:0] start, int count);
    bit [25:0] first;
    bit [25:0] last;
    if (count <= 0) return 0;
    first = start[31:6];
    last = 26'((start + 32'(count - 1)) >> 6);
    return int'(26'(last - first)) + 1;
  endfunction

  class tre_session;
    bit          open;
    bit [31:0]   release_point;
    bit          close_pending;
    bit [31:0]   close_point;
    int          limit_class;
    bit          policy;
    int          ivl_lo[$];
    int          ivl_hi[$];
    byte unsigned data[int unsigned];
    int          chunks;
    bit          rp_known;
    bit          close_known;
    bit          pending_known;

    // Scratch result of a join
    int          join_lo[$];
    int          join_hi[$];

    function new();
      clear();
    endfunction

    function void clear();
      open = 0;
      release_point = 0;
      close_pending = 0;
      close_point = 0;
      limit_class = 0;
      policy = 0;
      ivl_lo.delete();
      ivl_hi.delete();
      data.delete();
      chunks = 0;
      rp_known = 1;
      close_known = 1;
      pending_known = 1;
    endfunction

    function int held_bytes();
      int total = 0;
      foreach (ivl_lo[i]) total += ivl_hi[i] - ivl_lo[i];
      return total;
    endfunction

    function int count_chunks();
      int total = 0;
      foreach (ivl_lo[i]) total += positions(release_point + 32'(ivl_lo[i]), ivl_hi[i] - ivl_lo[i]);
      return total;
    endfunction

    function bit is_held(int offset);
      foreach (ivl_lo[i]) if (offset >= ivl_lo[i] && offset < ivl_hi[i]) return 1;
      return 0;
    endfunction

    // Join [lo, hi) into the held intervals, result in join_lo/join_hi
    function void join_range(int lo, int hi);
      int lows[$];
      int highs[$];
      bit placed = 0;
      join_lo.delete();
      join_hi.delete();
      foreach (ivl_lo[i]) begin
        if (!placed && lo < ivl_lo[i]) begin
          lows.push_back(lo);
          highs.push_back(hi);
          placed = 1;
        end
        lows.push_back(ivl_lo[i]);
        highs.push_back(ivl_hi[i]);
      end
      if (!placed) begin
        lows.push_back(lo);
        highs.push_back(hi);
      end
      foreach (lows[i]) begin
        if (join_lo.size() > 0 && lows[i] <= join_hi[join_hi.size() - 1]) begin
          if (highs[i] > join_hi[join_hi.size() - 1]) join_hi[join_hi.size() - 1] = highs[i];
        end else begin
          join_lo.push_back(lows[i]);
          join_hi.push_back(highs[i]);
        end
      end
    endfunction

    function int join_bytes();
      int total = 0;
      foreach (join_lo[i]) total += join_hi[i] - join_lo[i];
      return total;
    endfunction

    // Free every held interval, return the bytes freed
    function int free_all();
      int freed = held_bytes();
      ivl_lo.delete();
      ivl_hi.delete();
      data.delete();
      return freed;
    endfunction
  endclass

  class tre_model;
    tre_session session[SESSIONS];

    // configuration
    int          defaults_class;
    bit          defaults_policy;
    int          reserve;
    int          window[4];
    int          byte_limit[4];
    int          interval_limit[4];
    bit [31:0]   command_value;
    bit          command_known;
    bit [31:0]   context_rp;
    bit [31:0]   context_close;
    bit [31:0]   context_state;
    bit [31:0]   context_rp_mask;
    bit [31:0]   context_close_mask;
    bit [31:0]   context_state_mask;

    // counters
    bit [31:0]   segments;
    bit [31:0]   short_segments;
    bit [31:0]   discarded_beats;
    bit [63:0]   rx_bytes;
    bit [63:0]   tx_bytes;
    bit [63:0]   trim_below_bytes;
    bit [63:0]   trim_window_bytes;
    bit [63:0]   limit_drop_bytes;
    bit [63:0]   closed_drop_bytes;
    bit [63:0]   conflict_bytes;
    bit [63:0]   reclaim_bytes;
    bit [31:0]   latched_high[8];

    // chunks and in-flight bookkeeping
    int          held_chunks;
    bit          exact;
    egress_beat_t expected[$];
    int          run_beats[$];
    int          run_chunks[$];
    int          run_session[$];
    int          free_amount[$];
    longint      free_expire[$];
    int          pending_amount[$];
    int          pending_segment[$];
    int          current_segment;

    // outcome record
    int          accepted_segments;
    int          ahead_segments;
    int          refused_segments;
    int          bench_errors;
    string       bench_message;

    // bad-input demonstration
    int          inject;
    int          pushed_beats;

    function new();
      foreach (session[i]) session[i] = new();
      inject = 0;
      pushed_beats = 0;
      reset();
    endfunction

    // Core reset
    function void reset();
      foreach (session[i]) session[i].clear();
      defaults_class = 0;
      defaults_policy = 0;
      reserve = 64;
      for (int c = 0; c < 4; c++) begin
        window[c] = 2048;
        byte_limit[c] = 2048;
        interval_limit[c] = 8;
      end
      command_value = 0;
      command_known = 1;
      context_rp = 0;
      context_close = 0;
      context_state = 0;
      context_rp_mask = '1;
      context_close_mask = '1;
      context_state_mask = '1;
      segments = 0;
      short_segments = 0;
      discarded_beats = 0;
      rx_bytes = 0;
      tx_bytes = 0;
      trim_below_bytes = 0;
      trim_window_bytes = 0;
      limit_drop_bytes = 0;
      closed_drop_bytes = 0;
      conflict_bytes = 0;
      reclaim_bytes = 0;
      foreach (latched_high[i]) latched_high[i] = 0;
      held_chunks = 0;
      exact = 0;
      expected.delete();
      run_beats.delete();
      run_chunks.delete();
      run_session.delete();
      forget_inflight();
      accepted_segments = 0;
      ahead_segments = 0;
      refused_segments = 0;
    endfunction

    function int free_chunks();
      return CHUNKS - held_chunks;
    endfunction

    // Chunks that the block may still hold beyond the held intervals
    function int inflight_chunks(longint now);
      int total = 0;
      foreach (run_chunks[i]) total += run_chunks[i] + 2;
      while (free_expire.size() > 0 && free_expire[0] < now) begin
        void'(free_amount.pop_front());
        void'(free_expire.pop_front());
      end
      foreach (free_amount[i]) total += free_amount[i];
      foreach (pending_amount[i]) total += pending_amount[i];
      return total;
    endfunction

    // The block frees chunks some time after the segment or run that frees them has passed
    function void segment_sent(int index, longint now);
      while (pending_segment.size() > 0 && pending_segment[0] <= index) begin
        free_amount.push_back(pending_amount.pop_front());
        free_expire.push_back(now + FREE_DELAY);
        void'(pending_segment.pop_front());
      end
    endfunction

    function void run_sent(int chunks, longint now);
      free_amount.push_back(chunks);
      free_expire.push_back(now + FREE_DELAY);
      while (free_expire.size() > 0 && free_expire[0] < now) begin
        void'(free_amount.pop_front());
        void'(free_expire.pop_front());
      end
    endfunction

    function void forget_inflight();
      free_amount.delete();
      free_expire.delete();
      pending_amount.delete();
      pending_segment.delete();
    endfunction

    function void note_free(int amount);
      if (amount <= 0) return;
      pending_amount.push_back(amount);
      pending_segment.push_back(current_segment);
    endfunction

    // Chunks that the chunk check of a segment asks for, 0 when it makes none
    function int chunk_need(int s, bit [31:0] seq, int length, bit open);
      tre_session ctx = session[s];
      longint a;
      longint lo;
      longint hi;
      if (length > MAX_LENGTH) length = MAX_LENGTH;
      if (open || !ctx.open || length == 0) return 0;
      a = longint'($signed(seq - ctx.release_point));
      lo = a;
      hi = a + length;
      if (hi > window[ctx.limit_class]) hi = window[ctx.limit_class];
      if (lo <= 0 || hi <= lo) return 0;
      return positions(ctx.release_point + 32'(lo), int'(hi - lo));
    endfunction

    function void update_chunks(int s);
      int previous = session[s].chunks;
      session[s].chunks = session[s].count_chunks();
      held_chunks += session[s].chunks - previous;
    endfunction

    // Queue one release run as egress beats
    function void push_run(int s, bit [31:0] start, int count);
      int beats;
      if (count <= 0) return;
      beats = (count + 31) / 32;
      for (int j = 0; j < beats; j++) begin
        egress_beat_t beat;
        int bytes = (count - 32 * j > 32) ? 32 : count - 32 * j;
        beat.session = 10'(s);
        beat.seq = start + 32'(32 * j);
        beat.keep = (bytes == 32) ? 32'hFFFF_FFFF : ((32'h1 << bytes) - 1);
        beat.data = '0;
        for (int b = 0; b < bytes; b++) begin
          bit [31:0] at = start + 32'(32 * j + b);
          beat.data[8*b +: 8] = session[s].data[at];
        end
        beat.last = (j == beats - 1);
        pushed_beats++;
        if (pushed_beats == inject) beat.data[7:0] = ~beat.data[7:0];
        expected.push_back(beat);
      end
      run_beats.push_back(beats);
      run_chunks.push_back(positions(start, count));
      run_session.push_back(s);
      tx_bytes += 64'(count);
    endfunction

    // Reclaim what a session holds
    function void reclaim(int s);
      int previous = session[s].chunks;
      reclaim_bytes += 64'(session[s].free_all());
      update_chunks(s);
      note_free(previous - session[s].chunks);
    endfunction

    // Process one segment in ingress order
    function void process(int index, int s, bit [31:0] seq, int length, bit open, bit close,
                          byte unsigned payload[], int arrived, bit is_short, longint now);
      tre_session ctx = session[s];
      longint a;
      longint e;
      longint lo;
      longint hi;
      int win;
      int kept;
      bit in_order;
      bit accepted;
      int release_length;
      int full_release;
      current_segment = index;
      if (length > MAX_LENGTH) length = MAX_LENGTH;

      // open
      if (open) begin
        if (ctx.open) reclaim(s);
        ctx.open = 1;
        ctx.release_point = seq;
        ctx.close_pending = 0;
        ctx.limit_class = defaults_class;
        ctx.policy = defaults_policy;
        ctx.rp_known = 1;
        ctx.close_known = 0;
        ctx.pending_known = 1;
      end

      // closed session
      if (!ctx.open) begin
        closed_drop_bytes += 64'(length);
        exact = 0;
        return;
      end

      // close flag
      if (close) begin
        ctx.close_pending = 1;
        ctx.close_point = seq + 32'(length);
        ctx.close_known = 1;
        ctx.pending_known = 1;
      end

      // trim
      a = longint'($signed(seq - ctx.release_point));
      e = a + length;
      win = window[ctx.limit_class];
      if (a < 0) trim_below_bytes += 64'((e < 0 ? e : 0) - a);
      if (e > win) trim_window_bytes += 64'(e - (a > win ? a : win));
      lo = a > 0 ? a : 0;
      hi = e < win ? e : win;
      kept = hi > lo ? int'(hi - lo) : 0;
      in_order = (lo == 0);
      accepted = 0;
      full_release = 0;

      if (kept > 0) begin
        ctx.join_range(int'(lo), int'(hi));
        if (in_order) begin
          accepted = 1;
        end else begin
          int need = positions(ctx.release_point + 32'(lo), kept);
          bit fits = (ctx.join_lo.size() <= interval_limit[ctx.limit_class]) &&
                     (ctx.join_bytes() <= byte_limit[ctx.limit_class]);
          bit chunks_ok;
          if (exact) begin
            chunks_ok = (free_chunks() >= need + reserve);
          end else if (free_chunks() - need < reserve) begin
            chunks_ok = 0;
          end else if (free_chunks() - inflight_chunks(now) - need >= reserve) begin
            chunks_ok = 1;
          end else begin
            chunks_ok = 0;
            if (fits) begin
              bench_errors++;
              $sformat(bench_message, "chunk check of segment %0d (session %0d) depends on timing: free %0d, in flight %0d, need %0d, reserve %0d",
                       index, s, free_chunks(), inflight_chunks(now), need, reserve);
            end
          end
          accepted = fits && chunks_ok;
        end

        if (accepted) begin
          accepted_segments++;
          if (!in_order) ahead_segments++;
          // overlaps and storage
          for (int off = int'(lo); off < int'(hi); off++) begin
            bit [31:0] at;
            byte unsigned value;
            int position;
            at = ctx.release_point + 32'(off);
            position = off - int'(a);
            value = payload[position];
            if (position >= arrived) continue;
            if (ctx.is_held(off)) begin
              if (ctx.data[at] != value) conflict_bytes += 1;
              if (ctx.policy) ctx.data[at] = value;
            end else begin
              ctx.data[at] = value;
            end
          end
          ctx.ivl_lo = ctx.join_lo;
          ctx.ivl_hi = ctx.join_hi;

          // release the interval at offset 0
          if (in_order) begin
            full_release = ctx.ivl_hi[0];
            release_length = full_release;
            if (is_short) begin
              longint arrived_end = a + arrived;
              if (arrived_end < release_length) release_length = arrived_end > 0 ? int'(arrived_end) : 0;
              if (hi < release_length) release_length = int'(hi);
            end
            push_run(s, ctx.release_point, release_length);
            for (int off = 0; off < full_release; off++) ctx.data.delete(ctx.release_point + 32'(off));
            void'(ctx.ivl_lo.pop_front());
            void'(ctx.ivl_hi.pop_front());
            foreach (ctx.ivl_lo[i]) begin
              ctx.ivl_lo[i] -= full_release;
              ctx.ivl_hi[i] -= full_release;
            end
            ctx.release_point += 32'(full_release);
          end
          update_chunks(s);
        end else begin
          refused_segments++;
          limit_drop_bytes += 64'(kept);
        end
      end
      exact = 0;

      // close
      if (ctx.close_pending && $signed(ctx.release_point - ctx.close_point) >= 0) begin
        reclaim(s);
        ctx.open = 0;
        ctx.pending_known = 0;
      end

      // short segment closes the session
      if (is_short && ctx.open) begin
        reclaim(s);
        ctx.open = 0;
        ctx.pending_known = 0;
        if (in_order && kept > 0) ctx.rp_known = 0;
      end
    endfunction

    // Registers
    function int counter_index(bit [11:0] address);
      if (address >= 12'h110 && address <= 12'h14C) return (address - 12'h110) >> 3;
      return -1;
    endfunction

    function bit [63:0] counter_value(int index);
      case (index)
        0: return rx_bytes;
        1: return tx_bytes;
        2: return trim_below_bytes;
        3: return trim_window_bytes;
        4: return limit_drop_bytes;
        5: return closed_drop_bytes;
        6: return conflict_bytes;
        default: return reclaim_bytes;
      endcase
    endfunction

    function bit [31:0] class_word(int c);
      return {4'h0, 4'(interval_limit[c]), 12'(byte_limit[c]), 12'(window[c])};
    endfunction

    function bit [31:0] context_word(int s);
      tre_session ctx = session[s];
      return {6'h0, ctx.close_pending, ctx.open, 3'h0, ctx.policy, 2'h0, 2'(ctx.limit_class),
              4'(ctx.ivl_lo.size()), 12'(ctx.held_bytes())};
    endfunction

    function register_read_t read(bit [11:0] address);
      register_read_t r;
      int index;
      r.data = 0;
      r.mask = '1;
      r.resp = RESP_OKAY;
      index = counter_index(address);
      if (index >= 0) begin
        bit [63:0] value = counter_value(index);
        if (address[2] == 0) begin
          latched_high[index] = value[63:32];
          r.data = value[31:0];
        end else begin
          r.data = latched_high[index];
        end
        return r;
      end
      case (address)
        12'h000: r.data = 32'h5452_4501;
        12'h004: r.data = {5'h0, 11'(free_chunks()), 14'h0, 1'b0, 1'b1};
        12'h008: r.data = {27'h0, defaults_policy, 2'h0, 2'(defaults_class)};
        12'h00C: r.data = 32'(reserve);
        12'h010, 12'h014, 12'h018, 12'h01C: r.data = class_word((address - 12'h010) >> 2);
        12'h020: begin
          r.data = command_value;
          if (!command_known) r.mask = 0;
        end
        12'h024: begin
          r.data = context_rp;
          r.mask = context_rp_mask;
        end
        12'h028: begin
          r.data = context_close;
          r.mask = context_close_mask;
        end
        12'h02C: begin
          r.data = context_state;
          r.mask = context_state_mask;
        end
        12'h100: r.data = segments;
        12'h104: r.data = short_segments;
        12'h108: r.data = discarded_beats;
        default: r.resp = RESP_SLVERR;
      endcase
      return r;
    endfunction

    function bit writable(bit [11:0] address);
      return address == 12'h008 || address == 12'h00C || (address >= 12'h010 && address <= 12'h020 && address[1:0] == 0);
    endfunction

    function bit [1:0] write(bit [11:0] address, bit [31:0] value, bit [3:0] strobe);
      if (strobe != 4'hF || !writable(address)) return RESP_SLVERR;
      case (address)
        12'h008: begin
          defaults_class = int'(value[1:0]);
          defaults_policy = value[4];
        end
        12'h00C: begin
          int v = int'(value[10:0]);
          reserve = v < 33 ? 33 : (v > 1024 ? 1024 : v);
        end
        12'h010, 12'h014, 12'h018, 12'h01C: begin
          int c = int'((address - 12'h010) >> 2);
          int w = int'(value[11:0]);
          int b = int'(value[23:12]);
          int n = int'(value[27:24]);
          window[c] = w < 1 ? 1 : (w > 2048 ? 2048 : w);
          byte_limit[c] = b > 2048 ? 2048 : b;
          interval_limit[c] = n < 1 ? 1 : (n > 8 ? 8 : n);
        end
        12'h020: begin
          int s = int'(value[9:0]);
          bit [1:0] op = value[13:12];
          if (op == 0 || op == 3) begin
            command_known = 0;
            return RESP_SLVERR;
          end
          command_value = value & 32'h0013_33FF;
          command_known = 1;
          if (op == 1) begin
            session[s].limit_class = int'(value[17:16]);
            session[s].policy = value[20];
          end else begin
            capture_context(s);
          end
        end
        default: ;
      endcase
      return RESP_OKAY;
    endfunction

    function void capture_context(int s);
      tre_session ctx = session[s];
      context_rp = ctx.release_point;
      context_close = ctx.close_point;
      context_state = context_word(s);
      context_rp_mask = ctx.rp_known ? '1 : '0;
      context_close_mask = ctx.close_known ? '1 : '0;
      context_state_mask = ctx.pending_known ? '1 : ~32'h0200_0000;
    endfunction
  endclass

  // Ingress framing in front of the model
  class tre_framer;
    tre_model     model;
    bit           in_segment;
    int           beats_needed;
    int           beats_seen;
    int           index;
    bit [9:0]     session;
    bit [31:0]    seq;
    int           length;
    bit           open;
    bit           close;
    byte unsigned payload[];
    int           next_index;

    function new(tre_model m);
      model = m;
      next_index = 0;
      reset();
    endfunction

    function void reset();
      in_segment = 0;
      beats_needed = 0;
      beats_seen = 0;
    endfunction

    function bit pending();
      return in_segment;
    endfunction

    function void finish(bit is_short, longint now);
      int arrived = beats_seen * 32;
      if (arrived > length) arrived = length;
      if (is_short) model.short_segments++;
      in_segment = 0;
      model.process(index, int'(session), seq, length, open, close, payload, arrived, is_short, now);
    endfunction

    function void take(ingress_beat_t beat, longint now);
      for (int b = 0; b < 32; b++) begin
        int at = 32 * beats_seen + b;
        if (at < length) payload[at] = beat.data[8*b +: 8];
      end
      beats_seen++;
      if (beats_seen == beats_needed) finish(0, now);
      else if (beat.last) finish(1, now);
    endfunction

    // Feed one beat in ingress order, return its segment index
    function int feed(ingress_beat_t beat, longint now);
      if (beat.header) begin
        if (in_segment) finish(1, now);
        model.segments++;
        length = int'(beat.length) > MAX_LENGTH ? MAX_LENGTH : int'(beat.length);
        model.rx_bytes += 64'(length);
        index = next_index++;
        session = beat.session;
        seq = beat.seq;
        open = beat.open;
        close = beat.close;
        beats_needed = length == 0 ? 1 : (length + 31) / 32;
        beats_seen = 0;
        payload = new[length];
        in_segment = 1;
        take(beat, now);
        return index;
      end
      if (in_segment) begin
        take(beat, now);
        return index;
      end
      model.discarded_beats++;
      return -1;
    endfunction
  endclass

endpackage
