// Cancan-TRE top-level testbench

`timescale 1ns/1ps

package tre_bench_pkg;
  import tre_model_pkg::*;

  typedef struct {
    int        session;
    bit [31:0] seq;
    int        length;
    bit        open;
    bit        close;
    int        variant;
    int        beats;
    bit        early_last;
    int        extra;
    bit        extra_last;
    bit        no_last;
    int        gap;
  } segment_t;

  // A variant with this bit set carries the complement of the stream bytes
  localparam int COMPLEMENT = 1 << 30;

  `include "tre_resets.svh"

  // Stimulus of the ingress port, framed into the model as it is queued
  class tre_stimulus;
    tre_model      model;
    tre_framer     framer;
    bit [63:0]     rng_state;
    ingress_beat_t beat_q[$];
    int            stream_epoch[SESSIONS];
    bit [31:0]     stream_next[SESSIONS];
    int            hole_length[SESSIONS];
    int            ahead_length[SESSIONS];
    int            holes_open;

    function new(tre_model m, tre_framer f, int seed);
      model = m;
      framer = f;
      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (rng_state == 0) rng_state = 1;
      foreach (stream_epoch[s]) begin
        stream_epoch[s] = 0;
        stream_next[s] = 0;
      end
      forget_streams();
    endfunction

    function void forget_streams();
      foreach (hole_length[s]) begin
        hole_length[s] = 0;
        ahead_length[s] = 0;
      end
      holes_open = 0;
    endfunction

    function bit [31:0] rand32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state[63:32] ^ rng_state[31:0];
    endfunction

    function int urange(int low, int high);
      if (high <= low) return low;
      return low + int'(rand32() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(rand32() % 100) < percent;
    endfunction

    function bit [255:0] rand256();
      bit [255:0] value;
      for (int i = 0; i < 8; i++) value[32*i +: 32] = rand32();
      return value;
    endfunction

    // Stream content of a session
    function byte unsigned content(int s, bit [31:0] seq, int variant);
      bit [31:0] h = (seq * 32'h9E37_79B1) ^ (32'(s) << 21) ^ (32'(variant & ~COMPLEMENT) * 32'h85EB_CA6B);
      h ^= h >> 15;
      h *= 32'h2C1B_3C6D;
      h ^= h >> 12;
      return (variant & COMPLEMENT) != 0 ? ~h[7:0] : h[7:0];
    endfunction

    function segment_t segment(int s, bit [31:0] seq, int length, bit open = 0, bit close = 0);
      segment_t g;
      g.session = s;
      g.seq = seq;
      g.length = length;
      g.open = open;
      g.close = close;
      g.variant = stream_epoch[s];
      g.beats = -1;
      g.early_last = 1;
      g.extra = 0;
      g.extra_last = 1;
      g.no_last = 0;
      g.gap = 0;
      return g;
    endfunction

    function int beats_of(int length);
      int l = length > MAX_LENGTH ? MAX_LENGTH : length;
      return l == 0 ? 1 : (l + 31) / 32;
    endfunction

    // Feed one beat to the framer and queue it
    function void queue_beat(ingress_beat_t beat, longint now);
      beat.segment = framer.feed(beat, now);
      beat_q.push_back(beat);
    endfunction

    // Whether a segment meets the chunk check
    function bit needs_chunk_check(segment_t g);
      tre_session ctx = model.session[g.session];
      int length = g.length > MAX_LENGTH ? MAX_LENGTH : g.length;
      longint a;
      if (g.open || !ctx.open || length == 0) return 0;
      a = longint'($signed(g.seq - ctx.release_point));
      return a > 0 && a < model.window[ctx.limit_class];
    endfunction

    // A refusal that holds whatever the block still frees needs no rest
    function bit needs_rest(segment_t g, longint now, bit force_exact);
      int need = model.chunk_need(g.session, g.seq, g.length, g.open);
      if (force_exact) return 1;
      if (need == 0 || model.free_chunks() - need < model.reserve) return 0;
      return chunk_slack(now) < 0;
    endfunction

    function int chunk_slack(longint now);
      return model.free_chunks() - model.inflight_chunks(now) - model.reserve - 34 - (framer.pending() ? 34 : 0) - 40;
    endfunction

    // Queue the beats of one segment
    function void build(segment_t g, longint now);
      int length = g.length > MAX_LENGTH ? MAX_LENGTH : g.length;
      int total = beats_of(g.length);
      int sent = g.beats < 0 ? total : g.beats;
      for (int j = 0; j < sent + g.extra; j++) begin
        ingress_beat_t beat;
        beat.header = (j == 0);
        beat.session = j == 0 ? 10'(g.session) : 10'(rand32());
        beat.seq = j == 0 ? g.seq : rand32();
        beat.length = j == 0 ? 12'(g.length) : 12'(rand32());
        beat.open = j == 0 ? g.open : rand32() % 2 == 0;
        beat.close = j == 0 ? g.close : rand32() % 2 == 0;
        beat.data = rand256();
        if (j < sent) begin
          for (int b = 0; b < 32; b++) begin
            if (32 * j + b < length) beat.data[8*b +: 8] = content(g.session, g.seq + 32'(32 * j + b), g.variant);
          end
          if (j == sent - 1) beat.last = sent < total ? g.early_last : !g.no_last;
          else beat.last = 0;
        end else begin
          beat.last = (j == sent + g.extra - 1) ? g.extra_last : 0;
        end
        beat.segment_end = (j == sent + g.extra - 1);
        beat.gap = j == 0 ? 0 : g.gap;
        queue_beat(beat, now);
      end
    endfunction

    // Beats that belong to no segment
    function void stray(int count, bit last_at_end, longint now);
      for (int j = 0; j < count; j++) begin
        ingress_beat_t beat;
        beat.header = 0;
        beat.session = 10'(rand32());
        beat.seq = rand32();
        beat.length = 12'(rand32());
        beat.open = 0;
        beat.close = 0;
        beat.data = rand256();
        beat.last = last_at_end && j == count - 1;
        beat.segment_end = 1;
        beat.gap = 0;
        queue_beat(beat, now);
      end
    endfunction

    // End a segment left short by a header of a session that stays closed
    function void terminate_pending(longint now);
      int s = SESSIONS - 1;
      while (s > 0 && model.session[s].open) s--;
      build(segment(s, rand32(), 0), now);
    endfunction

    // One step of a streamed session, with a share sent ahead of a gap
    function void stream_step(int s, int ooo_percent, int close_percent, int retransmit_percent, int max_holes,
                              longint now);
      tre_session ctx = model.session[s];
      int length;
      if (!ctx.open) begin
        if (hole_length[s] > 0) holes_open--;
        hole_length[s] = 0;
        stream_epoch[s]++;
        stream_next[s] = rand32();
        length = urange(64, 1460);
        build(segment(s, stream_next[s], length, 1), now);
        stream_next[s] += 32'(length);
        return;
      end
      if (hole_length[s] > 0 && chance(retransmit_percent)) begin
        int at = urange(0, ahead_length[s] - 64);
        build(segment(s, stream_next[s] + 32'(hole_length[s] + at), 64), now);
        return;
      end
      if (hole_length[s] > 0) begin
        build(segment(s, stream_next[s], hole_length[s], 0, chance(close_percent)), now);
        stream_next[s] += 32'(hole_length[s] + ahead_length[s]);
        hole_length[s] = 0;
        holes_open--;
        return;
      end
      if (chance(ooo_percent) && holes_open < max_holes) begin
        int first = urange(64, 1460);
        int second = urange(64, 2048 - first > 1460 ? 1460 : 2048 - first);
        segment_t g = segment(s, stream_next[s] + 32'(first), second);
        if (needs_chunk_check(g) && chunk_slack(now) < 0) begin
          length = urange(64, 1460);
          build(segment(s, stream_next[s], length), now);
          stream_next[s] += 32'(length);
          return;
        end
        build(g, now);
        hole_length[s] = first;
        ahead_length[s] = second;
        holes_open++;
        return;
      end
      length = urange(64, 1460);
      build(segment(s, stream_next[s], length, 0, chance(close_percent)), now);
      stream_next[s] += 32'(length);
    endfunction
  endclass

endpackage

module cancan_tre_tb;
  import tre_model_pkg::*;
  import tre_bench_pkg::*;

  // clocks and resets
  logic clk;
  logic axil_clk;
  logic rst_n;
  logic axil_rst_n;

  // ingress
  logic         ing_tvalid;
  logic         ing_tready;
  logic [255:0] ing_tdata;
  logic         ing_tlast;
  logic         ing_hdr_valid;
  logic [9:0]   ing_hdr_session;
  logic [31:0]  ing_hdr_seq;
  logic [11:0]  ing_hdr_len;
  logic         ing_hdr_open;
  logic         ing_hdr_close;

  // egress
  logic         egr_tvalid;
  logic         egr_tready;
  logic [255:0] egr_tdata;
  logic [31:0]  egr_tkeep;
  logic         egr_tlast;
  logic [9:0]   egr_session;
  logic [31:0]  egr_seq;

  // register port
  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  // scan
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  cancan_tre dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .axil_clk        (axil_clk),
    .axil_rst_n      (axil_rst_n),
    .ing_tvalid      (ing_tvalid),
    .ing_tready      (ing_tready),
    .ing_tdata       (ing_tdata),
    .ing_tlast       (ing_tlast),
    .ing_hdr_valid   (ing_hdr_valid),
    .ing_hdr_session (ing_hdr_session),
    .ing_hdr_seq     (ing_hdr_seq),
    .ing_hdr_len     (ing_hdr_len),
    .ing_hdr_open    (ing_hdr_open),
    .ing_hdr_close   (ing_hdr_close),
    .egr_tvalid      (egr_tvalid),
    .egr_tready      (egr_tready),
    .egr_tdata       (egr_tdata),
    .egr_tkeep       (egr_tkeep),
    .egr_tlast       (egr_tlast),
    .egr_session     (egr_session),
    .egr_seq         (egr_seq),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Run settings
  string     test_name;
  int        seed;
  int        max_cycles;
  longint    cycle;
  real       period_ns;
  real       high_ns;
  real       low_ns;
  int        errors;
  bit        run_done;
  int        min_headers;

  tre_model    model;
  tre_framer   framer;
  tre_stimulus stim;

  function automatic bit [31:0] rand32();
    return stim.rand32();
  endfunction

  function automatic int urange(int low, int high);
    return stim.urange(low, high);
  endfunction

  function automatic bit chance(int percent);
    return stim.chance(percent);
  endfunction


  // Drive both clocks from one process so the domains never race
  initial begin
    clk = 1'b0;
    axil_clk = 1'b0;
    cycle = 0;
    period_ns = 0.869;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'(int'(period_ns * 1000.0 / 2.0 + 0.5)) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      cycle = cycle + 1;
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // Error reporting
  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    if (errors >= 8) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish;
    end
  endtask

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Reset tracking
  int     core_low_edges;
  int     axil_low_edges;
  int     core_low_axil_edges;
  longint release_edge;
  bit     init_done;
  longint init_done_edge;
  longint axil_accept_in_init[$];
  bit     core_judging;
  bit     axil_judging;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges <= core_low_edges + 1;
      init_done <= 0;
      release_edge <= 0;
    end else begin
      if (core_low_edges != 0) begin
        release_edge <= cycle;
      end
      core_low_edges <= 0;
      if (!init_done && release_edge != 0 && ing_tready) begin
        init_done <= 1;
        init_done_edge <= cycle;
        foreach (axil_accept_in_init[i]) begin
          if (axil_accept_in_init[i] + 2 < cycle)
            fail($sformatf("register access accepted at cycle %0d during initialization (ingress ready at %0d)",
                           axil_accept_in_init[i], cycle));
        end
        axil_accept_in_init.delete();
      end
      if (!init_done && release_edge != 0 && cycle - release_edge > 302)
        fail($sformatf("initialization not done %0d cycles after the core reset", cycle - release_edge));
    end
  end

  // A core reset is judged from its fourth edge
  function automatic bit core_reset_acted();
    return core_low_edges >= 3;
  endfunction

  always @(posedge axil_clk) begin
    if (!axil_rst_n) axil_low_edges <= axil_low_edges + 1;
    else axil_low_edges <= 0;
    if (!rst_n) core_low_axil_edges <= core_low_axil_edges + 1;
    else core_low_axil_edges <= 0;
  end

  // Ingress driver
  bit      presenting;
  int      gap_count;
  bit      ingress_enable;
  int      ingress_gap_percent;
  bit      hold_header_fields;
  longint  ingress_transfers;
  longint  header_transfers;
  longint  last_header_edge;
  longint  last_ingress_edge;

  task automatic present(ingress_beat_t beat);
    ing_tvalid <= 1'b1;
    ing_tdata <= beat.data;
    ing_tlast <= beat.last;
    ing_hdr_valid <= beat.header;
    if (beat.header || !hold_header_fields) begin
      ing_hdr_session <= beat.session;
      ing_hdr_seq <= beat.seq;
      ing_hdr_len <= beat.length;
      ing_hdr_open <= beat.open;
      ing_hdr_close <= beat.close;
    end
  endtask

  always @(posedge clk) begin
    if (model.bench_errors > 0) begin
      fail($sformatf("bench error: %s", model.bench_message));
      model.bench_errors = 0;
    end
    if (core_judging && presenting && ing_tready) begin
      ingress_beat_t beat;
      beat = stim.beat_q.pop_front();
      if (core_reset_acted())
        fail("ingress beat accepted while the core reset is asserted");
      presenting = 0;
      ingress_transfers++;
      last_ingress_edge = cycle;
      if (beat.header) begin
        header_transfers++;
        last_header_edge = cycle;
      end
      if (beat.segment_end) model.segment_sent(beat.segment, cycle);
      ingress_accepted(beat);
    end
    if (!presenting && stim.beat_q.size() > 0 && gap_count < stim.beat_q[0].gap) begin
      gap_count++;
      ing_tvalid <= 1'b0;
    end else if (!presenting && ingress_enable && stim.beat_q.size() > 0 && !chance(ingress_gap_percent)) begin
      present(stim.beat_q[0]);
      presenting = 1;
      gap_count = 0;
    end else if (!presenting) begin
      ing_tvalid <= 1'b0;
      if (!hold_header_fields) begin
        ing_tdata <= stim.rand256();
        ing_tlast <= rand32() % 2 == 0;
        ing_hdr_valid <= rand32() % 2 == 0;
      end
    end
  end

  // Latency of the last segment started on ingress
  longint first_in_edge;
  longint first_out_edge;
  bit     latency_armed;

  function automatic void ingress_accepted(ingress_beat_t beat);
    if (beat.header && latency_armed) begin
      first_in_edge = cycle;
      first_out_edge = 0;
    end
  endfunction

  // Egress monitor
  egress_beat_t observed[$];
  longint  observed_edge[$];
  int      egress_ready_percent;
  longint  egress_transfers;
  longint  last_egress_edge;
  bit      held_valid;
  egress_beat_t held_beat;

  task automatic compare_egress();
    while (observed.size() > 0 && model.expected.size() > 0) begin
      egress_beat_t seen = observed.pop_front();
      longint at = observed_edge.pop_front();
      egress_beat_t want = model.expected.pop_front();
      bit [255:0] byte_mask = '0;
      for (int b = 0; b < 32; b++) if (want.keep[b]) byte_mask[8*b +: 8] = 8'hFF;
      if (seen.session != want.session || seen.seq != want.seq || seen.keep != want.keep ||
          seen.last != want.last || (seen.data & byte_mask) != (want.data & byte_mask)) begin
        fail($sformatf("egress beat at cycle %0d: expected session %0d seq 0x%08h keep 0x%08h last %0d data %h, seen session %0d seq 0x%08h keep 0x%08h last %0d data %h",
                       at, want.session, want.seq, want.keep, want.last, want.data & byte_mask,
                       seen.session, seen.seq, seen.keep, seen.last, seen.data & byte_mask));
      end
      model.run_beats[0]--;
      if (model.run_beats[0] == 0) begin
        void'(model.run_beats.pop_front());
        model.run_sent(model.run_chunks.pop_front() + 2, at);
        void'(model.run_session.pop_front());
      end
    end
  endtask

  always @(posedge clk) begin
    if (core_judging && !core_reset_acted() && rst_n) begin
      if (held_valid) begin
        if (!egr_tvalid || egr_session != held_beat.session || egr_seq != held_beat.seq ||
            egr_tkeep != held_beat.keep || egr_tlast != held_beat.last || egr_tdata != held_beat.data)
          fail("egress outputs changed while egr_tready was low");
      end
      if (egr_tvalid && egr_tready) begin
        egress_beat_t seen;
        seen.session = egr_session;
        seen.seq = egr_seq;
        seen.keep = egr_tkeep;
        seen.data = egr_tdata;
        seen.last = egr_tlast;
        observed.push_back(seen);
        observed_edge.push_back(cycle);
        egress_transfers++;
        last_egress_edge = cycle;
        if (latency_armed && first_out_edge == 0) first_out_edge = cycle;
        compare_egress();
      end
      held_valid = egr_tvalid && !egr_tready;
      held_beat.session = egr_session;
      held_beat.seq = egr_seq;
      held_beat.keep = egr_tkeep;
      held_beat.last = egr_tlast;
      held_beat.data = egr_tdata;
    end else begin
      held_valid = 0;
    end
    if (core_judging && core_reset_acted()) begin
      if (egr_tvalid || egr_tdata != 0 || egr_tkeep != 0 || egr_tlast || egr_session != 0 || egr_seq != 0)
        fail("egress outputs not low during the core reset");
      if (ing_tready)
        fail("ing_tready high during the core reset");
    end
    egr_tready <= chance(egress_ready_percent);
  end

  // Register port monitor
  int      writes_open;
  int      reads_open;
  int      aw_done;
  int      w_done;
  bit      b_held;
  bit [1:0] b_held_resp;
  bit      r_held;
  bit [1:0] r_held_resp;
  bit [31:0] r_held_data;
  longint  last_b_edge;
  longint  last_r_edge;
  longint  last_aw_edge;
  longint  last_ar_edge;
  longint  last_w_edge;

  // Ports are judged from the fourth edge of an asserted reset, after its input register, its own register and the output register
  function automatic bit axil_port_in_reset();
    return axil_low_edges >= 3 || core_low_axil_edges >= 3;
  endfunction

  always @(posedge axil_clk) begin
    if (axil_judging) begin
      bit aw_hs;
      bit w_hs;
      bit ar_hs;
      aw_hs = axil_awvalid && axil_awready;
      w_hs = axil_wvalid && axil_wready;
      ar_hs = axil_arvalid && axil_arready;
      if (axil_port_in_reset() && (axil_awready || axil_wready || axil_arready))
        fail("register port ready while a reset is asserted");
      if (axil_low_edges >= 3 && (axil_bvalid || axil_rvalid))
        fail("register response valid during the register port reset");
      if ((aw_hs || ar_hs || w_hs) && !init_done && release_edge != 0)
        axil_accept_in_init.push_back(cycle);
      if (axil_low_edges >= 3) begin
        writes_open = 0;
        reads_open = 0;
        aw_done = 0;
        w_done = 0;
        b_held = 0;
        r_held = 0;
      end else if (axil_rst_n) begin
        if (b_held && (!axil_bvalid || axil_bresp != b_held_resp))
          fail("write response changed while axil_bready was low");
        if (r_held && (!axil_rvalid || axil_rresp != r_held_resp || axil_rdata != r_held_data))
          fail("read response changed while axil_rready was low");
        if (aw_hs) begin
          aw_done++;
          last_aw_edge = cycle;
        end
        if (w_hs) begin
          w_done++;
          last_w_edge = cycle;
        end
        while (aw_done > 0 && w_done > 0) begin
          aw_done--;
          w_done--;
          writes_open++;
        end
        if (ar_hs) begin
          reads_open++;
          last_ar_edge = cycle;
        end
        if (axil_bvalid && axil_bready) begin
          if (writes_open == 0) fail("write response without a write in flight");
          else writes_open--;
          last_b_edge = cycle;
        end
        if (axil_rvalid && axil_rready) begin
          if (reads_open == 0) fail("read response without a read in flight");
          else reads_open--;
          last_r_edge = cycle;
        end
        b_held = axil_bvalid && !axil_bready;
        b_held_resp = axil_bresp;
        r_held = axil_rvalid && !axil_rready;
        r_held_resp = axil_rresp;
        r_held_data = axil_rdata;
      end
    end
  end

  // Register port master
  bit axil_abort;
  longint write_accept_edge;
  longint write_response_edge;
  longint read_accept_edge;
  longint read_response_edge;

  task automatic axil_idle();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
  endtask

  // Inputs change on the falling clk edge, so the block samples them one full cycle later
  task automatic axil_write_raw(input bit [11:0] address, input bit [31:0] value, input bit [3:0] strobe,
                                output bit [1:0] resp, output bit responded,
                                input int aw_delay = 0, input int w_delay = 0, input int b_delay = 0);
    int elapsed = 0;
    bit aw_sent = 0;
    bit w_sent = 0;
    bit aw_on = 0;
    bit w_on = 0;
    bit aw_hit;
    bit w_hit;
    bit b_hit;
    int b_wait = 0;
    longint edge_at;
    resp = 2'b11;
    responded = 0;
    @(negedge clk);
    if (aw_delay == 0) begin
      axil_awvalid = 1'b1;
      axil_awaddr = address;
      aw_on = 1;
    end
    if (w_delay == 0) begin
      axil_wvalid = 1'b1;
      axil_wdata = value;
      axil_wstrb = strobe;
      w_on = 1;
    end
    while (!(aw_sent && w_sent)) begin
      @(posedge axil_clk);
      edge_at = cycle;
      elapsed++;
      aw_hit = aw_on && axil_awready;
      w_hit = w_on && axil_wready;
      @(negedge clk);
      if (axil_abort) begin
        axil_idle();
        return;
      end
      if (aw_hit) begin
        aw_sent = 1;
        aw_on = 0;
        axil_awvalid = 1'b0;
        axil_awaddr = 12'(rand32());
      end
      if (w_hit) begin
        w_sent = 1;
        w_on = 0;
        axil_wvalid = 1'b0;
        axil_wdata = rand32();
      end
      if (!aw_sent && !aw_on && elapsed >= aw_delay) begin
        axil_awvalid = 1'b1;
        axil_awaddr = address;
        aw_on = 1;
      end
      if (!w_sent && !w_on && elapsed >= w_delay) begin
        axil_wvalid = 1'b1;
        axil_wdata = value;
        axil_wstrb = strobe;
        w_on = 1;
      end
      if (elapsed > 4000) begin
        fail($sformatf("write to 0x%03h not accepted", address));
        axil_idle();
        return;
      end
    end
    write_accept_edge = edge_at;
    write_response_edge = 0;
    axil_bready = (b_delay == 0);
    elapsed = 0;
    forever begin
      @(posedge axil_clk);
      edge_at = cycle;
      elapsed++;
      b_hit = axil_bvalid && axil_bready;
      if (b_hit) resp = axil_bresp;
      @(negedge clk);
      if (axil_abort) begin
        axil_idle();
        return;
      end
      if (b_hit) begin
        responded = 1;
        write_response_edge = edge_at;
        axil_bready = 1'b0;
        return;
      end
      if (axil_bvalid) begin
        b_wait++;
        if (b_wait >= b_delay) axil_bready = 1'b1;
      end
      if (elapsed > 4000) begin
        fail($sformatf("no write response from 0x%03h", address));
        axil_idle();
        return;
      end
    end
  endtask

  task automatic axil_read_raw(input bit [11:0] address, output bit [31:0] value, output bit [1:0] resp,
                               output bit responded, input int r_delay = 0);
    int elapsed = 0;
    int r_wait = 0;
    bit hit;
    value = 0;
    resp = 2'b11;
    responded = 0;
    @(negedge clk);
    axil_arvalid = 1'b1;
    axil_araddr = address;
    forever begin
      @(posedge axil_clk);
      read_accept_edge = cycle;
      elapsed++;
      hit = axil_arready;
      @(negedge clk);
      if (axil_abort) begin
        axil_idle();
        return;
      end
      if (hit) break;
      if (elapsed > 4000) begin
        fail($sformatf("read of 0x%03h not accepted", address));
        axil_idle();
        return;
      end
    end
    axil_arvalid = 1'b0;
    axil_araddr = 12'(rand32());
    axil_rready = (r_delay == 0);
    elapsed = 0;
    forever begin
      @(posedge axil_clk);
      elapsed++;
      hit = axil_rvalid && axil_rready;
      if (hit) begin
        value = axil_rdata;
        resp = axil_rresp;
        read_response_edge = cycle;
      end
      @(negedge clk);
      if (axil_abort) begin
        axil_idle();
        return;
      end
      if (hit) begin
        responded = 1;
        axil_rready = 1'b0;
        return;
      end
      if (axil_rvalid) begin
        r_wait++;
        if (r_wait >= r_delay) axil_rready = 1'b1;
      end
      if (elapsed > 4000) begin
        fail($sformatf("no read response from 0x%03h", address));
        axil_idle();
        return;
      end
    end
  endtask

  // Register accesses and idle waits run in one service process, so each call site stays small
  localparam int OP_READ_CHECK = 0;
  localparam int OP_WRITE_CHECK = 1;
  localparam int OP_READ = 2;
  localparam int OP_COMMAND = 3;
  localparam int OP_IDLE = 4;
  localparam int OP_EXACT = 5;

  typedef struct {
    int        op;
    bit [11:0] address;
    bit [31:0] value;
    bit [3:0]  strobe;
    bit [31:0] mask;
    int        delay_a;
    int        delay_b;
    int        delay_c;
  } request_t;

  request_t  requests[$];
  int        requests_issued;
  int        requests_done;
  bit [31:0] request_result[int];
  int        command_worst;

  task automatic service(int op, bit [11:0] address = 0, bit [31:0] value = 0, bit [31:0] mask = '1, int delays = 0);
    request_t r;
    int id;
    r.op = op;
    r.address = address;
    r.value = value;
    r.strobe = mask[3:0];
    r.mask = mask;
    r.delay_a = delays & 255;
    r.delay_b = (delays >> 8) & 255;
    r.delay_c = (delays >> 16) & 255;
    id = requests_issued++;
    requests.push_back(r);
    while (requests_done <= id) @(negedge clk);
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] value, bit [3:0] strobe = 4'hF,
                           int aw_delay = 0, int w_delay = 0, int b_delay = 0);
    service(OP_WRITE_CHECK, address, value, {28'h0, strobe}, aw_delay | (w_delay << 8) | (b_delay << 16));
  endtask

  task automatic reg_check(bit [11:0] address, bit [31:0] extra_mask = '1, int r_delay = 0);
    service(OP_READ_CHECK, address, 0, extra_mask, r_delay);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] value);
    int id = requests_issued;
    service(OP_READ, address);
    value = request_result[id];
    request_result.delete(id);
  endtask

  task automatic session_command(int s, int op, int limit_class = 0, bit policy = 0);
    service(OP_COMMAND, 12'h020, {11'h0, policy, 2'h0, 2'(limit_class), 2'h0, 2'(op), 2'h0, 10'(s)}, 32'hF);
  endtask

  task automatic wait_idle(int settle = 100);
    service(OP_IDLE, 0, 32'(settle));
  endtask

  task automatic context_check(int s);
    session_command(s, 2);
    reg_check(12'h024);
    reg_check(12'h028);
    reg_check(12'h02C);
  endtask

  // Compare every counter and the free count with the model
  task automatic check_counters(string where);
    note($sformatf("checking counters (%s)", where));
    for (int i = 0; i < 3; i++) reg_check(12'h100 + 12'(4 * i));
    for (int i = 0; i < 16; i++) reg_check(12'h110 + 12'(4 * i));
    reg_check(12'h004);
  endtask

  // Queue a segment, after a wait for rest when its chunk check would depend on timing
  // A wait for rest holds ingress back, so the rates run reports those inside its windows
  int rests;

  task automatic emit(segment_t g, bit force_exact = 0);
    if (stim.needs_rest(g, cycle, force_exact)) begin
      rests++;
      service(OP_EXACT);
    end
    stim.build(g, cycle);
  endtask

  task automatic emit_stray(int count, bit last_at_end);
    stim.stray(count, last_at_end, cycle);
  endtask

  task automatic stream_step(int s, int ooo_percent, int close_percent, int retransmit_percent, int max_holes);
    stim.stream_step(s, ooo_percent, close_percent, retransmit_percent, max_holes, cycle);
  endtask

  // Service operations
  task automatic serve_read(request_t r, output bit [31:0] value);
    bit [1:0] resp;
    bit responded;
    register_read_t want;
    axil_read_raw(r.address, value, resp, responded, r.delay_a);
    want = model.read(r.address);
    want.mask &= r.mask;
    if (!responded) return;
    if (r.op == OP_READ) begin
      if (resp != RESP_OKAY) fail($sformatf("read of 0x%03h answered %0d", r.address, resp));
    end else if (resp != want.resp || ((value ^ want.data) & want.mask) != 0) begin
      fail($sformatf("read of 0x%03h: 0x%08h response %0d, expected 0x%08h (mask 0x%08h) response %0d",
                     r.address, value, resp, want.data, want.mask, want.resp));
    end
  endtask

  task automatic serve_write(request_t r);
    bit [1:0] resp;
    bit responded;
    bit [1:0] want;
    longint taken;
    axil_write_raw(r.address, r.value, r.strobe, resp, responded, r.delay_a, r.delay_b, r.delay_c);
    if (!responded) return;
    want = model.write(r.address, r.value, r.strobe);
    if (resp != want)
      fail($sformatf("write 0x%08h strobe %b to 0x%03h: response %0d, expected %0d", r.value, r.strobe, r.address, resp, want));
    if (r.op == OP_COMMAND && (r.value[13:12] == 1 || r.value[13:12] == 2)) begin
      taken = write_response_edge - write_accept_edge;
      if (taken > command_worst) command_worst = int'(taken);
      if (taken > 40) fail($sformatf("command 0x%08h took %0d cycles", r.value, taken));
    end
  endtask

  // Wait until nothing is queued or expected, then until the block reports every segment and chunk
  task automatic serve_idle(int settle);
    longint start = cycle;
    bit [31:0] status;
    bit [31:0] segments;
    request_t poll;

    // a segment still waiting for beats would hold its chunks and part of its run
    if (framer.pending()) stim.terminate_pending(cycle);
    while (stim.beat_q.size() > 0 || presenting || model.expected.size() > 0 || observed.size() > 0) begin
      @(posedge clk);
      if (cycle - start > 60000) begin
        fail($sformatf("block not idle: %0d beats queued, %0d egress beats expected, %0d seen unmatched",
                       stim.beat_q.size(), model.expected.size(), observed.size()));
        foreach (observed[i])
          note($sformatf("unmatched egress beat at cycle %0d: session %0d seq 0x%08h keep 0x%08h last %0d",
                         observed_edge[i], observed[i].session, observed[i].seq, observed[i].keep, observed[i].last));
        if (model.expected.size() > 0)
          note($sformatf("next expected beat: session %0d seq 0x%08h keep 0x%08h last %0d", model.expected[0].session,
                         model.expected[0].seq, model.expected[0].keep, model.expected[0].last));
        model.expected.delete();
        model.run_beats.delete();
        model.run_chunks.delete();
        model.run_session.delete();
        stim.beat_q.delete();
        observed.delete();
        observed_edge.delete();
        return;
      end
    end
    repeat (settle) @(posedge clk);
    poll.op = OP_READ;
    poll.mask = '1;
    poll.delay_a = 0;
    start = cycle;
    forever begin
      poll.address = 12'h004;
      serve_read(poll, status);
      poll.address = 12'h100;
      serve_read(poll, segments);
      if (int'(status[26:16]) == model.free_chunks() && segments == model.segments) break;
      if (cycle - start > 40000) begin
        fail($sformatf("block not at rest: free count %0d and %0d segments, expected %0d and %0d",
                       status[26:16], segments, model.free_chunks(), model.segments));
        break;
      end
      repeat (16) @(posedge clk);
    end
    model.forget_inflight();
  endtask

  initial begin : service_loop
    request_t r;
    bit [31:0] value;
    requests_issued = 0;
    requests_done = 0;
    forever begin
      while (requests.size() == 0) @(negedge clk);
      r = requests.pop_front();
      case (r.op)
        OP_READ_CHECK, OP_READ: begin
          serve_read(r, value);
          request_result[requests_done] = value;
        end
        OP_WRITE_CHECK, OP_COMMAND: serve_write(r);
        OP_IDLE: serve_idle(int'(r.value));
        default: begin
          serve_idle(100);
          model.exact = 1;
        end
      endcase
      requests_done++;
    end
  end

  task automatic tick(int count);
    repeat (count) @(posedge clk);
  endtask

  // Move to a clk edge that is not the one the caller woke on
  task automatic sync_clk();
    @(negedge clk);
    @(posedge clk);
  endtask

  // Check the block at rest against the model
  task automatic check_idle(string where);
    wait_idle();
    if (observed.size() != 0 || model.expected.size() != 0)
      fail($sformatf("%s: %0d egress beats unmatched", where, observed.size() + model.expected.size()));
    check_counters(where);
  endtask

  // Core reset of a given length, with the interrupted segment continued after it
  task automatic core_reset(int length, bit with_axil = 0);
    ingress_beat_t keep[$];
    int head_segment;
    @(negedge clk);
    if (with_axil) while (axil_clk) @(negedge clk);
    rst_n = 1'b0;
    if (with_axil) begin
      axil_rst_n = 1'b0;
      axil_abort = 1;
      axil_idle();
    end
    repeat (length) @(posedge clk);
    @(negedge clk);

    // settle what the egress sent before the reset acted
    if (framer.pending()) framer.finish(1, cycle);
    compare_egress();
    if (observed.size() != 0) fail($sformatf("%0d egress beats before the reset match no expectation", observed.size()));
    observed.delete();
    observed_edge.delete();

    // keep the rest of the segment on the wire, which the block must discard
    head_segment = stim.beat_q.size() > 0 ? stim.beat_q[0].segment : -1;
    foreach (stim.beat_q[i]) begin
      if (i == 0 && presenting) keep.push_back(stim.beat_q[i]);
      else if (head_segment >= 0 && stim.beat_q[i].segment == head_segment && !stim.beat_q[i].header) keep.push_back(stim.beat_q[i]);
      else break;
    end
    stim.beat_q.delete();
    model.reset();
    framer.reset();
    stim.forget_streams();
    foreach (keep[i]) stim.queue_beat(keep[i], cycle);
    rst_n = 1'b1;
    if (with_axil) axil_rst_n = 1'b1;
    axil_abort = 0;
  endtask

  task automatic axil_reset(int length);
    @(negedge clk);
    while (axil_clk) @(negedge clk);
    axil_rst_n = 1'b0;
    axil_abort = 1;
    axil_idle();
    repeat (length) @(posedge axil_clk);
    @(negedge clk);
    axil_rst_n = 1'b1;
    axil_abort = 0;
  endtask

  task automatic wait_ready();
    longint start = cycle;
    while (!init_done) begin
      @(posedge clk);
      if (cycle - start > 400) begin
        fail("block never became ready after reset");
        return;
      end
    end
  endtask

  // Power-on reset of both domains
  task automatic power_on();
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    core_judging = 1;
    axil_judging = 1;
    @(negedge clk);
    while (axil_clk) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    wait_ready();
    tick(4);
  endtask

  // Configuration while the block is at rest
  task automatic configure(bit [11:0] address, bit [31:0] value);
    wait_idle(20);
    reg_write(address, value);
    tick(8);
  endtask

  task automatic set_defaults(int limit_class, bit policy);
    if (model.defaults_class != limit_class || model.defaults_policy != policy)
      configure(12'h008, {27'h0, policy, 2'h0, 2'(limit_class)});
  endtask

  task automatic set_class(int c, int window, int bytes, int intervals);
    configure(12'h010 + 12'(4 * c), {4'h0, 4'(intervals), 12'(bytes), 12'(window)});
  endtask

  // Open a session with the given class and policy
  task automatic open_session(int s, bit [31:0] seq, int limit_class = 0, bit policy = 0, int length = 0);
    set_defaults(limit_class, policy);
    stim.stream_epoch[s]++;
    emit(stim.segment(s, seq, length, 1));
  endtask

  function automatic bit [31:0] rp_of(int s);
    return model.session[s].release_point;
  endfunction

  // Send a segment relative to the release point
  task automatic send_at(int s, int offset, int length, int variant = -1, bit close = 0);
    segment_t g = stim.segment(s, rp_of(s) + 32'(offset), length, 0, close);
    if (variant >= 0) g.variant = variant;
    emit(g);
  endtask

  task automatic quiet_context(int s);
    wait_idle(20);
    context_check(s);
  endtask

  // Counterexample cases of the protocol models, each with the counts it states
  bit [63:0] mark_tx;
  bit [63:0] mark_conflicts;
  bit [63:0] mark_closed;
  bit [63:0] mark_refused;
  bit [31:0] mark_short;

  function automatic void case_mark();
    mark_tx = model.tx_bytes;
    mark_conflicts = model.conflict_bytes;
    mark_closed = model.closed_drop_bytes;
    mark_refused = model.limit_drop_bytes;
    mark_short = model.short_segments;
  endfunction

  // Hold the model to a case's stated outcome, then the block to the model at rest
  task automatic case_expect(string name, int tx, int conflicts, int closed, int short_count, int free);
    wait_idle();
    if (model.tx_bytes - mark_tx != 64'(tx) || model.conflict_bytes - mark_conflicts != 64'(conflicts) ||
        model.closed_drop_bytes - mark_closed != 64'(closed) || model.short_segments - mark_short != 32'(short_count) ||
        model.free_chunks() != free)
      fail($sformatf("model disagrees with case %s: sent %0d, conflicts %0d, closed %0d, short %0d, free %0d",
                     name, model.tx_bytes - mark_tx, model.conflict_bytes - mark_conflicts,
                     model.closed_drop_bytes - mark_closed, model.short_segments - mark_short, model.free_chunks()));
    reg_check(12'h004);
    reg_check(12'h140);
    note($sformatf("case %s done", name));
  endtask

  task automatic case_close_ahead();
    note("case: closing segment ahead of missing bytes");
    case_mark();
    open_session(3, 32'd1000, 0, 0);
    emit(stim.segment(3, 32'd1100, 100, 0, 1));
    emit(stim.segment(3, 32'd1000, 100));
    emit(stim.segment(3, 32'd1200, 32));
    case_expect("close ahead", 200, 0, 32, 0, 1024);
    if (model.session[3].open) fail("model keeps session 3 open in case close ahead");
    context_check(3);
  endtask

  task automatic case_release_before_overlap();
    segment_t g;
    note("case: cut-through read of a held byte that the run's own segment rewrites");
    case_mark();
    open_session(7, 32'd0, 0, 1);
    g = stim.segment(7, 32'd32, 32);
    g.variant = g.variant | COMPLEMENT;
    emit(g);
    g = stim.segment(7, 32'd0, 64);
    g.gap = 6;
    emit(g);
    case_expect("release before overlap", 64, 32, 0, 0, 1024);
  endtask

  task automatic case_release_free();
    segment_t g;
    note("case: release frees the chunk that the resolver still follows");
    case_mark();
    open_session(9, 32'd0, 0, 0);
    emit(stim.segment(9, 32'd0, 16));
    emit(stim.segment(9, 32'd48, 32));
    g = stim.segment(9, 32'd16, 64);
    g.gap = 6;
    emit(g);
    case_expect("release free", 80, 0, 0, 0, 1024);
  endtask

  task automatic case_walk_stale_tail();
    segment_t g;
    note("case: retransmission into the tail position while an append is still unlinked");
    case_mark();
    open_session(1, 32'd0, 0, 1);
    open_session(2, 32'd0, 0, 0);
    emit(stim.segment(1, 32'd64, 64));
    emit(stim.segment(2, 32'd64, 1984));
    wait_idle(20);
    emit(stim.segment(2, 32'd1984, 32));
    emit(stim.segment(1, 32'd128, 64));
    g = stim.segment(1, 32'd160, 32);
    g.variant = g.variant | COMPLEMENT;
    emit(g);
    emit(stim.segment(1, 32'd0, 64));
    emit(stim.segment(2, 32'd0, 64));
    case_expect("walk stale tail", 192 + 2048, 32, 0, 0, 1024);
  endtask

  task automatic case_short_later_header();
    segment_t g;
    note("case: short segment followed at once by a later header of the same session");
    case_mark();
    open_session(5, 32'd0, 0, 1);
    open_session(6, 32'd0, 0, 1);
    wait_idle(20);
    emit(stim.segment(6, 32'd0, 16));
    g = stim.segment(5, 32'd48, 96);
    g.beats = 1;
    emit(g);
    emit(stim.segment(5, 32'd64, 128));
    case_expect("short later header", 16, 0, 128, 1, 1024);
    case_mark();
    open_session(5, 32'd0, 0, 1);
    emit(stim.segment(5, 32'd192, 64));
    g = stim.segment(5, 32'd0, 192);
    g.beats = 2;
    emit(g);
    case_expect("short run joined to a held interval", 64, 0, 0, 1, 1024);
  endtask

  // Fill the buffer with held bytes until a given number of chunks stays free
  task automatic fill_chunks(int first_session, int free);
    int s = first_session;
    while (model.free_chunks() - free >= 31) begin
      open_session(s, 32'd0, 0, 0);
      emit(stim.segment(s, 32'd64, 1984), 1);
      s++;
    end
    if (model.free_chunks() > free) begin
      open_session(s, 32'd0, 0, 0);
      emit(stim.segment(s, 32'd64, 64 * (model.free_chunks() - free)), 1);
    end
    wait_idle();
    if (model.free_chunks() != free) fail($sformatf("bench filled the buffer to %0d free chunks, not %0d", model.free_chunks(), free));
    reg_check(12'h004);
  endtask

  task automatic case_reserve_overrun();
    note("case: out-of-order reservation that leaves too few chunks for an in-order segment");
    case_mark();
    fill_chunks(8, 65);
    open_session(1, 32'd32, 0, 0);
    open_session(2, 32'd0, 0, 0);
    wait_idle(20);
    emit(stim.segment(2, 32'd0, 32));
    emit(stim.segment(1, 32'd64, 2048));
    emit(stim.segment(2, 32'd32, 2048));
    case_expect("reserve overrun", 32 + 2048, 0, 0, 0, 65);
    if (model.limit_drop_bytes - mark_refused != 64'(2048 - 32)) fail("model accepts segment 2 of case reserve overrun");
    reg_check(12'h130);
    configure(12'h00C, 16);
    reg_check(12'h00C);
    configure(12'h00C, 64);
    for (int s = 8; s < 40; s++) if (model.session[s].open) emit(stim.segment(s, rp_of(s), 0, 0, 1));
    wait_idle();
    reg_check(12'h004);
  endtask

  // Sustained workload
  task automatic test_workload();
    int warmup = 3000;
    int window = 30000;
    longint window_start;
    longint in_start;
    longint out_start;
    longint in_count;
    longint out_count;
    int lane = 0;
    int rate;
    int holed[4][$];
    void'($value$plusargs("window=%d", window));
    hold_header_fields = 1;
    egress_ready_percent = 100;
    stim.holes_open = 0;
    note("workload: 256 sessions over four lanes, segments of 64 to 1460 bytes, one in five sent ahead of a gap");
    window_start = cycle + warmup;
    while (cycle < window_start + window) begin
      while (stim.beat_q.size() < 96) begin
        int s = lane + 4 * urange(0, 63);
        if (holed[lane].size() > 0 && chance(50)) s = holed[lane].pop_front();
        stream_step(s, 20, 1, 2, 12);
        if (stim.hole_length[s] > 0 && holed[lane].size() < 3) holed[lane].push_back(s);
        lane = (lane + 1) % 4;
      end
      @(posedge clk);
      if (cycle == window_start) begin
        in_start = ingress_transfers;
        out_start = egress_transfers;
        note("workload: measurement window starts");
      end
    end
    in_count = ingress_transfers - in_start;
    out_count = egress_transfers - out_start;
    rate = int'((in_count < out_count ? in_count : out_count) * 1000 / window);
    note($sformatf("workload: %0d ingress and %0d egress beats in %0d cycles from cycle %0d", in_count, out_count, window, window_start));
    $display("FIGURE window_start_ns %0d", int'(real'(window_start) * period_ns));
    $display("FIGURE window_end_ns %0d", int'(real'(window_start + window) * period_ns));
    $display("FIGURE beats_per_kcycle %0d", rate);
    // close every session so the free count returns to 1,024
    wait_idle();
    for (int s = 0; s < 256; s++) begin
      if (model.session[s].open) emit(stim.segment(s, rp_of(s), 0, 0, 1));
    end
    wait_idle();
    if (model.free_chunks() != CHUNKS) fail("model holds chunks after every session closed");
  endtask

  // One-beat segments, one header a cycle over the lanes, each kind on a fresh block of 64 sessions
  task automatic test_headers();
    string kinds[7] = '{"32-byte segments at sequence offset 16 modulo 32",
                        "32-byte segments at sequence offset 0 modulo 32",
                        "zero-length segments at the release point",
                        "segments wholly below the release point",
                        "segments wholly past the window",
                        "segments refused by a byte limit of 0",
                        "segments for closed sessions"};
    int window = 8000;
    int worst = 1000;
    void'($value$plusargs("window=%d", window));
    egress_ready_percent = 100;
    foreach (kinds[phase]) begin
      int base_session = 64 * phase;
      bit [31:0] next[64];
      longint first;
      longint start;
      longint count;
      int rate;
      int k = 0;
      wait_idle(20);
      note($sformatf("headers: %s", kinds[phase]));

      // open the block, with data in the first two phases
      if (phase == 5) begin
        set_class(1, 2048, 0, 8);
        set_defaults(1, 0);
      end
      for (int i = 0; i < 64; i++) begin
        int s = base_session + i;
        stim.stream_epoch[s]++;
        if (phase < 2) begin
          next[i] = (rand32() & ~32'h1F) | (phase == 0 ? 32'd16 : 32'd0);
          emit(stim.segment(s, next[i], 32, 1));
          next[i] += 32;
        end else begin
          emit(stim.segment(s, rand32(), 0, 1, phase == 6));
        end
      end
      if (phase >= 2) wait_idle(20);

      // measure after the phase's first 64 headers
      first = header_transfers;
      start = 0;
      while (start == 0 || cycle < start + window) begin
        while (stim.beat_q.size() < 64) begin
          int s = base_session + k;
          case (phase)
            0, 1: begin
              emit(stim.segment(s, next[k], 32));
              next[k] += 32;
            end
            2: send_at(s, 0, 0);
            3: send_at(s, -urange(32, 2000), urange(1, 32));
            4: send_at(s, model.window[0] + urange(0, 100000), urange(1, 32));
            5: send_at(s, urange(1, 2000), urange(1, 32));
            default: emit(stim.segment(s, rand32(), urange(1, 32)));
          endcase
          k = (k + 1) % 64;
        end
        @(posedge clk);
        if (start == 0 && header_transfers - first >= 64 && ingress_transfers > 600) begin
          start = cycle;
          count = header_transfers;
        end
      end
      count = header_transfers - count;
      rate = int'(count * 1000 / window);
      note($sformatf("headers: %0d headers in %0d cycles, %0d per 1,000", count, window, rate));
      if (rate < min_headers) fail($sformatf("headers: %0d per 1,000 cycles with %s, below %0d", rate, kinds[phase], min_headers));
      if (rate < worst) worst = rate;
      if (phase == 5) begin
        set_class(1, 2048, 2048, 8);
        set_defaults(0, 0);
      end
    end
    $display("FIGURE headers_per_kcycle %0d", worst);
  endtask

  // Rates of other traffic, each kind on a block of 64 sessions in lane rotation
  int rate_at[64];
  int rate_length[64];
  bit random_offsets;
  bit [31:0] listed_offsets[$];

  function automatic int rate_of(longint count, longint cycles);
    return cycles > 0 ? int'(count * 1000 / cycles) : 0;
  endfunction

  // Open a block at random sequence numbers, 64-byte aligned unless told otherwise, so that held pieces
  // fill whole chunks
  task automatic open_block(int base, bit aligned = 1);
    for (int i = 0; i < 64; i++) begin
      bit [31:0] start = aligned ? rand32() & ~32'h3F : rand32();
      if (listed_offsets.size() == 64) start = listed_offsets[i];
      stim.stream_epoch[base + i]++;
      emit(stim.segment(base + i, start, 0, 1));
    end
    wait_idle(20);
  endtask

  // Offset of the end of what a session holds
  function automatic int held_end(int s);
    tre_session ctx = model.session[s];
    return ctx.ivl_hi.size() > 0 ? ctx.ivl_hi[ctx.ivl_hi.size() - 1] : 0;
  endfunction

  // Offset of a byte at a given place past the chunk boundary that lies step + 1 chunks above the release point
  function automatic int chunk_offset(int s, int step, int past);
    bit [31:0] boundary = ((rp_of(s) >> 6) + 32'(step + 1)) << 6;
    return int'(boundary - rp_of(s)) + past;
  endfunction

  // Release what a block still holds and close it
  task automatic close_block(int base);
    for (int i = 0; i < 64; i++) send_at(base + i, 0, held_end(base + i), -1, 1);
    wait_idle(20);
  endtask

  // Queue the next segments of a steady kind
  task automatic rate_step(string kind, int base, int step);
    int group = step % 16;
    case (kind)
      "repeat_same", "repeat_ten": begin
        int s = base + step % 64;
        send_at(s, rate_at[step % 64], rate_length[step % 64]);
      end
      "repeat_other": begin
        int s = base + step % 64;
        send_at(s, rate_at[step % 64], rate_length[step % 64], 7000 + urange(0, 15));
      end
      "pairs_32", "pairs_64", "pairs_400", "pairs_1000": begin
        int low = kind == "pairs_32" ? 1 : (kind == "pairs_64" ? 33 : (kind == "pairs_400" ? 200 : 600));
        int high = kind == "pairs_32" ? 32 : (kind == "pairs_64" ? 64 : (kind == "pairs_400" ? 400 : 1000));
        int earlier[4];
        for (int lane = 0; lane < 4; lane++) begin
          earlier[lane] = urange(low, high);
          send_at(base + 4 * group + lane, earlier[lane], urange(low, high));
        end
        for (int lane = 0; lane < 4; lane++) send_at(base + 4 * group + lane, 0, earlier[lane]);
      end
      "groups_30", "groups_all": begin
        int orders[6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
        bit [31:0] start[4];
        int offset[4][4];
        int order[4];
        for (int lane = 0; lane < 4; lane++) begin
          int s = base + 4 * group + lane;
          start[lane] = rp_of(s);
          offset[lane][0] = 0;
          for (int j = 1; j < 4; j++) offset[lane][j] = offset[lane][j - 1] + urange(1, 680);
          order[lane] = (kind == "groups_all" || chance(30)) ? urange(1, 5) : 0;
        end
        for (int slot = 0; slot < 3; slot++) begin
          for (int lane = 0; lane < 4; lane++) begin
            int piece = orders[order[lane]][slot];
            int s = base + 4 * group + lane;
            emit(stim.segment(s, start[lane] + 32'(offset[lane][piece]), offset[lane][piece + 1] - offset[lane][piece]));
          end
        end
      end
      "inorder_cross": begin
        int s = base + step % 64;
        int past = int'(rp_of(s) % 32);
        send_at(s, 0, urange(past > 16 ? 16 : 33 - past, 32));
      end
      "inorder_ten": send_at(base + step % 64, 0, 320);
      "inorder_mixed": send_at(base + step % 64, 0, urange(1, 1460));
      default: send_at(base + step % 64, 0, 32);
    endcase
  endtask

  // Steady stream of one kind, counted over a window after a warm-up
  task automatic rate_stream(string kind, int base, string what, int window, output int rate);
    int step = 0;
    bit started = 0;
    longint window_start;
    longint first;
    longint in_start;
    longint out_start;
    int rests_start;
    note($sformatf("rates: %s", what));
    open_block(base, kind != "inorder_mixed" && !random_offsets);

    // hold the bytes that the kind repeats, or move the release point off a word boundary
    for (int i = 0; i < 64; i++) begin
      int s = base + i;
      case (kind)
        "repeat_same", "repeat_other": begin
          rate_length[i] = 32;
          rate_at[i] = urange(1, 2000);
          send_at(s, rate_at[i], 32);
        end
        "repeat_ten": begin
          rate_length[i] = 320;
          rate_at[i] = urange(1, 1700);
          send_at(s, rate_at[i], 320);
        end
        "inorder_cross": begin
          int shift = int'((32'(urange(1, 31)) - rp_of(s)) % 32);
          if (shift > 0) send_at(s, 0, shift);
        end
        default: ;
      endcase
    end
    wait_idle(20);
    if (kind == "repeat_other") for (int i = 1; i < 64; i += 2) session_command(base + i, 1, 0, 1);

    window_start = cycle + 300;
    while (!started || cycle < first + window) begin
      while (stim.beat_q.size() < 96) rate_step(kind, base, step++);
      @(posedge clk);
      if (!started && cycle >= window_start) begin
        started = 1;
        first = cycle;
        in_start = ingress_transfers;
        out_start = egress_transfers;
        rests_start = rests;
      end
    end
    rate = rate_of(ingress_transfers - in_start, cycle - first);
    note($sformatf("rates: %0d ingress and %0d egress beats in %0d cycles, %0d egress beats per 1,000, %0d waits for rest",
                   ingress_transfers - in_start, egress_transfers - out_start, cycle - first,
                   rate_of(egress_transfers - out_start, cycle - first), rests - rests_start));
    $display("FIGURE rate_%s %0d", kind, rate);
    close_block(base);
  endtask

  // Held pieces and the fills that release them, in rounds that each start on an idle block. Held
  // pieces are counted from their first to their last ingress beat, fills from their first ingress beat
  // to the last egress beat of their runs, so that a fill rate held down by the egress is not
  // overstated, and long runs from their first to their last egress beat.
  task automatic rate_rounds(string kind, int base, string what, int window);
    longint beats = 0;
    longint cycles = 0;
    string port = "ingress";
    int rests_start = rests;
    bit held_kind = kind inside {"held", "held_append", "held_inside", "held_cross", "held_step100"};
    bit ingress_counted = held_kind || kind == "inorder_sixteen";
    bit fill_kind = kind inside {"fill_one", "fill_inside", "fill_cross"};
    int pieces = 8;

    // Hold four pieces a session where a piece can take two chunks. Eight would hold up to 1,024 chunks,
    // so the chunk check would refuse pieces or the testbench would wait for rest.
    if (kind inside {"held_cross", "held_step100", "fill_cross"} || (random_offsets && kind inside {"held", "fill_one"}))
      pieces = 4;

    if (kind == "long_runs") port = "egress";
    note($sformatf("rates: %s", what));
    if (held_kind && kind != "held_append" || fill_kind) note($sformatf("rates: %0d pieces a session", pieces));
    open_block(base, !random_offsets);

    // move the release point to a chunk boundary, off one, or to the middle of a 32-byte word
    for (int i = base; i < base + 64; i++) begin
      int shift = 0;
      if (kind == "fill_inside") shift = int'((32'h0 - rp_of(i)) % 64);
      if (kind == "fill_cross") shift = int'((32'(urange(1, 63)) - rp_of(i)) % 64);
      if (kind == "inorder_sixteen") shift = 48 - int'(rp_of(i) % 32);
      if (shift > 0) send_at(i, 0, shift);
    end
    for (int round = 0; round < 8 && cycles < window; round++) begin
      int first_session = kind == "long_runs" ? base + 16 * (round % 4) : base;
      int sessions = kind == "long_runs" ? 16 : 64;
      longint in_start;
      longint out_start;
      longint first = 0;
      longint last;

      // hold the pieces that the fills release
      wait_idle(20);
      for (int j = 0; j < pieces; j++) begin
        for (int i = first_session; i < first_session + sessions; i++) begin
          case (kind)
            "fill_one", "fill_inside", "fill_cross": send_at(i, 32 + 64 * j, 32);
            "fill_ten": if (j == 0) send_at(i, 320, 640);
            "long_runs": if (j == 0) send_at(i, 1, 2047);
            default: ;
          endcase
        end
      end
      wait_idle(20);

      // send the counted segments
      in_start = ingress_transfers;
      out_start = egress_transfers;
      for (int j = 0; j < 16; j++) begin
        for (int i = first_session; i < first_session + sessions; i++) begin
          case (kind)
            "held": if (j < pieces) send_at(i, 32 + 64 * j, 32);
            "held_inside": if (j < pieces) send_at(i, chunk_offset(i, j, urange(1, 32)), 32);
            "held_cross": if (j < pieces) send_at(i, chunk_offset(i, j, urange(33, 63)), 32);
            "held_step100": if (j < pieces) send_at(i, 32 + 100 * j, 32);
            "held_append": send_at(i, 32 + 32 * j, 32);
            "inorder_sixteen": if (j < 12) send_at(i, 0, 32);
            "fill_one", "fill_inside", "fill_cross": if (j < pieces) send_at(i, 0, 32);
            default: if (j == 0) send_at(i, 0, kind == "fill_ten" ? 320 : 1);
          endcase
        end
      end
      while (stim.beat_q.size() > 0 || presenting || model.expected.size() > 0) begin
        @(posedge clk);
        if (first == 0 && kind != "long_runs" && ingress_transfers > in_start) first = last_ingress_edge;
        if (first == 0 && kind == "long_runs" && egress_transfers > out_start) first = last_egress_edge;
      end
      last = ingress_counted ? last_ingress_edge : last_egress_edge;
      beats += kind == "long_runs" ? egress_transfers - out_start : ingress_transfers - in_start;
      cycles += last - first + 1;
      note($sformatf("rates: round %0d, %0d ingress and %0d egress beats in %0d cycles", round,
                     ingress_transfers - in_start, egress_transfers - out_start, last - first + 1));

      // release the held pieces, or open the block again, which frees them in fewer cycles
      if (kind inside {"held", "held_append"})
        for (int i = base; i < base + 64; i++) send_at(i, 0, kind == "held_append" ? 32 : held_end(i) + 32);
      else if (held_kind) open_block(base, !random_offsets);
    end
    note($sformatf("rates: %0d %s beats in %0d cycles, %0d waits for rest", beats, port, cycles, rests - rests_start));
    $display("FIGURE rate_%s %0d", kind, rate_of(beats, cycles));
    close_block(base);
  endtask

  // Steady rates of other traffic, reported and not judged except for one-beat in-order segments
  task automatic test_rates();
    int window = 2500;
    int rate;
    string offsets = "aligned";
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("session_offset=%s", offsets));
    egress_ready_percent = 100;

    // choose where sessions open
    case (offsets)
      "aligned": random_offsets = 0;
      "random": random_offsets = 1;
      default: begin
        fail($sformatf("rates: session_offset=%s, not aligned or random", offsets));
        return;
      end
    endcase
    note($sformatf("rates: sessions opened at %s sequence numbers", random_offsets ? "random" : "64-byte aligned"));
    rate_stream("repeat_same", 0, "one-beat segments that repeat 32 held bytes", window, rate);
    rate_stream("repeat_other", 64, "one-beat segments that repeat 32 held positions with other bytes", window, rate);
    rate_stream("repeat_ten", 128, "ten-beat segments that repeat 320 held bytes", window, rate);
    rate_rounds("fill_one", 192, "one-beat fills, each releasing one held 32-byte piece", window);
    rate_rounds("fill_ten", 256, "ten-beat fills, each releasing a held 640-byte piece", window);
    rate_rounds("held", 320, "one-beat pieces at 64-byte steps, each a new held interval", window);
    rate_rounds("held_append", 896, "one-beat pieces appended to one held interval, 16 a session", window);
    rate_stream("pairs_32", 384, "pairs of 1 to 32 bytes, later piece first", window, rate);
    rate_stream("pairs_64", 448, "pairs of 33 to 64 bytes, later piece first", window, rate);
    rate_stream("pairs_400", 512, "pairs of 200 to 400 bytes, later piece first", window, rate);
    rate_stream("pairs_1000", 576, "pairs of 600 to 1,000 bytes, later piece first", window, rate);
    rate_stream("groups_30", 640, "groups of three segments of 1 to 680 bytes, 30% shuffled", window, rate);
    rate_stream("groups_all", 704, "groups of three segments of 1 to 680 bytes, all shuffled", window, rate);
    rate_rounds("long_runs", 768, "runs of 2,048 bytes, 2,047 held and released by a one-byte fill, 16 sessions a round", window);

    // Ten-beat and mixed in-order segments leave nothing held and each kind closes its block at the end,
    // so both run on sessions 960 to 1,023 and the second reopens them.
    rate_stream("inorder_ten", 960, "ten-beat in-order segments of 320 bytes", window, rate);
    rate_stream("inorder_mixed", 960, "in-order segments of 1 to 1,460 bytes at random offsets within a 32-byte word", window, rate);
    rate_stream("inorder", 832, "one-beat in-order segments of 32 bytes", window, rate);
    if (rate < min_headers) fail($sformatf("rates: %0d in-order beats per 1,000 cycles, below %0d", rate, min_headers));

    // Run the kinds placed against the 64-byte chunks and 32-byte words only with +all_rates. They take
    // some 46,000 cycles, which would take the default run past the watchdog's 200,000.
    if (!$test$plusargs("all_rates")) return;
    rate_rounds("held_inside", 0, "one-beat pieces that each lie inside one 64-byte chunk, each a new held interval", window);
    rate_rounds("held_cross", 64, "one-beat pieces that each cross a 64-byte boundary, each a new held interval", window);
    rate_rounds("held_step100", 128, "one-beat pieces at 100-byte steps, each a new held interval", window);
    rate_stream("inorder_cross", 192, "one-beat in-order segments of 16 to 32 bytes that each cross a 32-byte boundary", window, rate);
    rate_rounds("fill_inside", 256, "one-beat fills that each release one held 32-byte piece inside one 64-byte chunk", window);
    rate_rounds("fill_cross", 320, "one-beat fills that each release one held 32-byte piece across a 64-byte boundary", window);
    rate_rounds("inorder_sixteen", 384, "one-beat in-order segments of 32 bytes at 16 modulo 32, 12 a session a round", window);
  endtask

  // One-beat in-order segments at 16 modulo 32 on sessions 0 to 63, opened at the sequence numbers listed in
  // a file, as the only traffic after reset so that chunk allocation starts from the reset free list
  task automatic test_listed_rate(string path);
    int file = $fopen(path, "r");
    bit [31:0] start;
    egress_ready_percent = 100;
    if (file == 0) begin
      fail($sformatf("rates: cannot read %s", path));
      return;
    end
    while ($fscanf(file, "%h", start) == 1) listed_offsets.push_back(start);
    $fclose(file);
    if (listed_offsets.size() != 64) begin
      fail($sformatf("rates: %s holds %0d sequence numbers, not 64", path, listed_offsets.size()));
      return;
    end
    random_offsets = 1;
    note($sformatf("rates: sessions opened at the sequence numbers in %s", path));
    rate_rounds("inorder_sixteen", 0, "one-beat in-order segments of 32 bytes at 16 modulo 32, 12 a session a round", 2500);
  endtask

  // First ingress beat to first egress beat of one in-order segment on an idle block
  task automatic latency_of(segment_t g, string what, inout int worst);
    int latency;
    wait_idle(30);
    latency_armed = 1;
    first_in_edge = 0;
    first_out_edge = 0;
    emit(g);
    wait_idle(10);
    latency_armed = 0;
    latency = int'(first_out_edge - first_in_edge);
    if (first_out_edge == 0) latency = 9999;
    if (latency > worst) worst = latency;
    if (latency > 14) fail($sformatf("latency %0d cycles for %s on session %0d", latency, what, g.session));
  endtask

  // In-order latency on an idle block
  task automatic test_latency();
    int sizes[15] = '{1, 2, 31, 32, 33, 63, 64, 65, 100, 255, 256, 1000, 1460, 2047, 2048};
    int offsets[8] = '{0, 1, 15, 16, 31, 32, 48, 63};
    int below[4] = '{4, 12, 20, 31};
    int starts[3] = '{1, 16, 40};
    int lengths[3] = '{63, 100, 1460};
    int worst = 0;
    int index = 0;
    egress_ready_percent = 100;
    note("latency: segments at each size and offset that start at the release point");
    foreach (sizes[i]) begin
      foreach (offsets[j]) begin
        int s = (37 * index + 11) % SESSIONS;
        bit [31:0] base = (rand32() & ~32'h3F) | 32'(offsets[j]);
        bit reuse = index % 2 == 1;
        string what = $sformatf("%0d bytes at offset %0d%s", sizes[i], offsets[j], reuse ? "" : " with open");
        index++;
        if (reuse) begin
          open_session(s, base, 0, index % 4 == 1);
          latency_of(stim.segment(s, base, sizes[i]), what, worst);
        end else begin
          stim.stream_epoch[s]++;
          latency_of(stim.segment(s, base, sizes[i], 1), what, worst);
        end
      end
    end

    // Starts below the release point, where the first egress beat takes bytes of two ingress beats
    note("latency: segments that start up to 31 bytes below the release point");
    foreach (below[i]) begin
      foreach (starts[j]) begin
        foreach (lengths[k]) begin
          int s = (37 * index + 11) % SESSIONS;
          bit [31:0] base = (rand32() & ~32'h3F) | 32'(starts[j]);
          index++;
          open_session(s, base, 0, index % 2);
          latency_of(stim.segment(s, base - 32'(below[i]), below[i] + lengths[k]),
                     $sformatf("%0d new bytes at offset %0d, %0d below", lengths[k], starts[j], below[i]), worst);
        end
      end
    end
    note($sformatf("latency: worst %0d cycles over %0d segments", worst, index));
    $display("FIGURE inorder_latency_cycles %0d", worst);
  endtask

  // Overlaps under one policy
  task automatic overlap_policy(bit policy, int s, bit [31:0] base);
    note($sformatf("overlap: policy %s on session %0d from 0x%08h", policy ? "last" : "first", s, base));
    open_session(s, base, 0, policy);

    // one long held interval, then hits near its start, its tail and deep inside
    send_at(s, 64, 1983);
    send_at(s, 64, 32, 101);
    send_at(s, 2000, 32, 102);
    send_at(s, 1984, 63, 103);
    send_at(s, 1000, 100, 104);
    send_at(s, 1990, 100, 105);
    send_at(s, 600, 1, 106);
    send_at(s, 60, 10, 107);
    send_at(s, 10, 10);
    send_at(s, 5, 70, 108);
    quiet_context(s);

    // fill from the release point with its own differing bytes
    send_at(s, 0, 64, 109);
    quiet_context(s);

    // old bytes again, partly old and partly new
    send_at(s, -2047, 100);
    send_at(s, -47, 100);

    // overlap over several intervals
    send_at(s, 100, 100);
    send_at(s, 300, 100);
    send_at(s, 500, 50);
    send_at(s, 150, 400, 110);
    send_at(s, 0, 700, 111);
    quiet_context(s);
  endtask

  // Overlapping segments of one session four cycles apart
  task automatic overlap_back_to_back(int s, bit policy);
    int offsets[8] = '{256, 128, 0, 512, 448, 384, 640, 576};
    bit [31:0] base = rand32();
    note($sformatf("overlap: back-to-back four-beat segments on session %0d", s));
    open_session(s, base, 0, policy);
    wait_idle(20);
    for (int round = 0; round < 4; round++) begin
      bit [31:0] start = rp_of(s);
      foreach (offsets[i]) begin
        segment_t g = stim.segment(s, start + 32'(offsets[i]), 128);
        if (i == 4) g.variant = 200 + round;
        emit(g);
      end
    end
    wait_idle(20);

    // one-beat segments on the lane, each four cycles apart, the others on other lanes
    for (int i = 0; i < 48; i++) begin
      int offset = (i % 3 == 0) ? 0 : urange(1, 90);
      send_at(s, offset, urange(1, 32), chance(30) ? 300 + i : -1);
      emit(stim.segment(s + 1, rand32(), 8));
      emit(stim.segment(s + 2, rand32(), 8));
      emit(stim.segment(s + 3, rand32(), 8));
    end
    send_at(s, 0, 200);
    wait_idle(20);
    context_check(s);
  endtask

  // Random walk of retransmissions over held intervals
  task automatic overlap_walk(int s, bit policy, int count);
    note($sformatf("overlap: %0d random overlaps on session %0d", count, s));
    open_session(s, rand32(), 0, policy);
    for (int i = 0; i < count; i++) begin
      int offset = urange(-200, 2100);
      int length = urange(1, 400);
      if (chance(15)) offset = 0;
      send_at(s, offset, length, chance(50) ? 400 + urange(0, 5) : -1);
      if (chance(10)) quiet_context(s);
    end
    send_at(s, 0, 2048);
  endtask

  // Joins over scattered intervals, one session a lane, each reopened per round
  task automatic join_sweep(int first_session, int rounds);
    note($sformatf("overlap: %0d rounds of joins over scattered intervals on sessions %0d to %0d",
                   rounds, first_session, first_session + 3));
    for (int round = 0; round < rounds; round++) begin
      set_defaults(0, round % 2);
      for (int lane = 0; lane < 4; lane++) begin
        int s = first_session + lane;
        open_session(s, rand32(), 0, round % 2);
        repeat (urange(3, 7)) send_at(s, urange(1, 1900), urange(1, 120));

        // join from inside, at or ahead of a held interval, sometimes over the next ones
        repeat (urange(1, 3)) begin
          tre_session ctx = model.session[s];
          int count = ctx.ivl_lo.size();
          int pick;
          int lo;
          int reach;
          if (count == 0) break;
          pick = urange(0, count - 1);
          lo = ctx.ivl_lo[pick] + urange(-4, ctx.ivl_hi[pick] - ctx.ivl_lo[pick] - 1);
          if (lo < 1) lo = 1;
          reach = pick + 2 < count ? ctx.ivl_hi[pick + 2] + 4 : 2048;
          if (reach > 2048) reach = 2048;
          send_at(s, lo, urange(1, reach - lo), chance(50) ? 600 + round : -1);
        end
      end
      wait_idle(20);
      for (int lane = 0; lane < 4; lane++) context_check(first_session + lane);
    end
    for (int lane = 0; lane < 4; lane++) send_at(first_session + lane, 0, 2048);
    quiet_context(first_session);
  endtask

  // Retransmissions inside the interval at each index of the list, with lengths of whole multiples
  // of 512 bytes give or take two, so that the held-byte sums carry across their wide groups; a held
  // count that goes wrong shows in the reclaimed bytes when the session is opened again
  task automatic indexed_joins(int first_session);
    note($sformatf("overlap: retransmissions inside the interval at each index on sessions %0d to %0d",
                   first_session, first_session + 15));
    set_defaults(0, 0);
    for (int target = 0; target < 8; target++) begin
      for (int pass = 0; pass < 4; pass++) begin
        for (int s = first_session; s < first_session + 16; s++) begin
          int spread = (s - first_session) / 4;
          int length = (pass < 3 ? 512 * (pass + 1) : 64 * urange(1, 24)) + spread - 2;
          int start = 10 * target + 4 + 4 * urange(0, 85) + (pass + spread) % 4;
          open_session(s, rand32(), 0, 0);
          for (int k = 0; k < target; k++) send_at(s, 1 + 10 * k, 4);
          send_at(s, start, length);
          for (int k = target + 1; k < 8; k++) send_at(s, start + length + 10 * k, 4);
          send_at(s, start + urange(0, 3), urange(1, 8));
        end
      end
      wait_idle(20);
      context_check(first_session + target);
    end
    for (int s = first_session; s < first_session + 16; s++) send_at(s, 0, 2048);
    wait_idle(20);
    reg_check(12'h148);
  endtask

  // Joins that meet a held interval exactly at a 64-byte position boundary, from either side and
  // across, with intervals of one position and of several
  task automatic boundary_joins(int first_session, int rounds);
    note($sformatf("overlap: %0d rounds of joins at position boundaries on sessions %0d to %0d",
                   rounds, first_session, first_session + 3));
    for (int round = 0; round < rounds; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        int s = first_session + lane;
        int shape = (round + lane) % 5;
        int left = chance(40) ? urange(1, 63) : urange(65, 300);
        int right = chance(40) ? urange(1, 63) : urange(65, 300);
        int span = 64 * urange(1, 4);
        int boundary;
        open_session(s, rand32(), 0, round % 2);
        boundary = 64 * urange(7, 20) - int'(rp_of(s) % 64);
        if (chance(50)) send_at(s, boundary - left - urange(2, 40), urange(1, 20));
        case (shape)
          0: begin
            send_at(s, boundary - left, left);
            send_at(s, boundary, right, 1100 + round);
          end
          1: begin
            send_at(s, boundary, right);
            send_at(s, boundary - left, left, 1100 + round);
          end
          2: begin
            send_at(s, boundary - left, left);
            send_at(s, boundary + span, right);
            send_at(s, boundary, span, 1100 + round);
          end
          3: begin
            send_at(s, boundary, right);
            send_at(s, 0, boundary, 1100 + round);
          end
          default: begin
            send_at(s, boundary - left, left);
            send_at(s, boundary + span, right);
            send_at(s, boundary - urange(0, left - 1), span + urange(1, right), 1100 + round);
          end
        endcase
      end
      wait_idle(20);
      context_check(first_session + round % 4);
      if (round % 2 == 1) for (int lane = 0; lane < 4; lane++) send_at(first_session + lane, 0, 2048);
    end
    quiet_context(first_session);
  endtask

  // Joins on three lanes while the fourth sends a long held chain. Its walk takes every second cycle
  // of the link banks and pauses while the slow egress has no room, so that it resumes in either
  // cycle. The joins start deep inside a long interval, absorb an interval that shares a position
  // with the one before it, or end in that shared position.
  task automatic joins_during_walks(int first_session, int rounds);
    note($sformatf("overlap: %0d rounds of joins while a chain of 32 positions is walked", rounds));
    for (int round = 0; round < rounds; round++) begin
      int walker = first_session + round % 4;
      int joins[$];
      int join_lo[$];
      int join_hi[$];
      for (int lane = 0; lane < 4; lane++) begin
        for (int j = 0; j < 4; j++) begin
          int s = first_session + 4 * j + lane;
          int shape = (round + j) % 4 == 3 ? 1 : (round + j) % 4;
          int at;
          int gap;
          if (s - 4 * j == walker) begin
            if (j == 0) begin
              open_session(s, rand32(), 0, round % 2);
              send_at(s, 1, 2040);
            end
            continue;
          end
          open_session(s, rand32(), 0, round % 2);
          at = 64 * urange(1, 3) + urange(0, 20) - int'(rp_of(s) % 64);
          if (at < 1) at += 64;
          gap = urange(2, 12);
          if (shape == 0) begin
            send_at(s, at, urange(1300, 1600));
            join_lo.push_back(at + urange(900, 1250));
            join_hi.push_back(join_lo[$] + urange(1, 300));
          end else begin
            send_at(s, at, urange(30, 100));
            send_at(s, at + 101 + gap, urange(500, 900));
            join_lo.push_back(at + urange(10, 29));
            join_hi.push_back(shape == 1 ? at + urange(400, 600) : at + 101 + gap + urange(1, 10));
          end
          joins.push_back(s);
        end
      end
      wait_idle(20);

      // release the chain behind a slow egress, then join
      egress_ready_percent = 20 + 20 * (round % 4);
      send_at(walker, 0, 1);
      foreach (joins[i]) begin
        tick(urange(0, 12));
        send_at(joins[i], join_lo[i], join_hi[i] - join_lo[i], chance(50) ? 1200 + round : -1);
      end
      egress_ready_percent = 100;
      wait_idle(20);
      context_check(joins[round % joins.size()]);
    end
    for (int s = first_session; s < first_session + 16; s++) send_at(s, 0, 0, -1, 1);
    quiet_context(first_session);
  endtask

  // Segments on lane 0 whose last byte lands one past or on each of the last four bytes of the fifth
  // held interval, over every alignment modulo 4 of the release point and of that interval's last byte
  task automatic fifth_interval_ends(int first_session);
    int ends[16];
    note($sformatf("overlap: segments ending at the last bytes of interval 4 on lane 0, sessions %0d to %0d",
                   first_session, first_session + 60));
    for (int reach = -1; reach <= 3; reach++) begin
      bit policy = reach % 2 != 0;
      set_defaults(0, policy);
      for (int k = 0; k < 16; k++) begin
        int s = first_session + 4 * k;
        int start;
        int last;
        int lo;
        int hi;
        open_session(s, (rand32() & ~32'h3) | 32'(k % 4), 0, policy);

        // hold four intervals below interval 4, and one or two above it
        for (int j = 0; j < 4; j++) send_at(s, 1 + 80 * j + urange(0, 20), urange(1, 40));
        start = 340 + urange(0, 20);
        last = 4 * urange(start / 4 + 2, 150) + k / 4;
        send_at(s, start, last + 1 - start);
        send_at(s, last + 3 + urange(0, 40), urange(1, 60));
        if (chance(50)) send_at(s, 700 + urange(0, 100), urange(1, 60));

        // end the segment inside interval 4, from inside it, from the gap below or from interval 3
        hi = last + 1 - reach;
        case (urange(0, 2))
          0: lo = urange(start, hi - 1);
          1: lo = start - urange(1, 15);
          default: lo = model.session[s].ivl_lo[3] + urange(0, 2);
        endcase
        send_at(s, lo, hi - lo, chance(50) ? 1300 + reach : -1);
        ends[k] = hi;
      end
      wait_idle(20);

      // release each list up to the interval that holds the segment's end
      for (int k = 0; k < 16; k++) begin
        int s = first_session + 4 * k;
        tre_session ctx = model.session[s];
        context_check(s);
        foreach (ctx.ivl_lo[i]) begin
          if (ctx.ivl_lo[i] < ends[k] && ctx.ivl_hi[i] >= ends[k]) begin
            send_at(s, 0, ctx.ivl_lo[i]);
            break;
          end
        end
      end
    end
    wait_idle(20);
    reg_check(12'h148);
    set_defaults(0, 0);
  endtask

  task automatic test_overlap();
    egress_ready_percent = 100;
    case_release_before_overlap();
    case_release_free();
    case_walk_stale_tail();
    overlap_policy(0, 40, rand32());
    overlap_policy(1, 41, rand32());
    overlap_policy(0, 42, 32'hFFFF_FF80);
    overlap_policy(1, 43, 32'hFFFF_FFF0);

    // a policy change by command applies to the held bytes
    open_session(44, 32'h1000, 0, 0);
    send_at(44, 100, 100);
    wait_idle(20);
    session_command(44, 1, 0, 1);
    send_at(44, 150, 100, 120);
    send_at(44, 0, 100, 121);
    quiet_context(44);

    overlap_back_to_back(48, 0);
    overlap_back_to_back(52, 1);
    egress_ready_percent = 60;
    overlap_walk(56, 0, 150);
    overlap_walk(57, 1, 150);
    egress_ready_percent = 100;
    join_sweep(64, 24);
    indexed_joins(68);
    boundary_joins(800, 20);
    joins_during_walks(804, 28);
    fifth_interval_ends(96);
  endtask

  // Intervals on both sides of a window lowered under them, or across it, at each index of the list
  // and in each class, then a segment across the window and a release that shows the joined range
  task automatic window_lowered_joins(int first_session);
    for (int c = 0; c < 4; c++) begin
      for (int window = 201; window <= 203; window += 2) begin
        note($sformatf("limits: window of class %0d lowered to %0d under held intervals", c, window));
        set_class(c, 2048, 2048, 8);
        set_defaults(c, 0);
        for (int k = 0; k < 7; k++) begin
          for (int lane = 0; lane < 4; lane++) begin
            int s = first_session + 4 * k + lane;
            open_session(s, rand32(), c, 0);
            for (int j = 0; j < k; j++) send_at(s, 1 + 10 * j, 4);
            if (window % 4 == 1) begin
              send_at(s, window - 30, 29);
              send_at(s, window + 1, 39);
            end else begin
              int reach = urange(-2, 40);
              send_at(s, window - 20, 20 + reach);
            end
          end
        end
        set_class(c, window, 2048, 8);
        for (int s = first_session; s < first_session + 28; s++) send_at(s, window - 50, 110, 700);
        for (int s = first_session; s < first_session + 28; s++) begin
          send_at(s, 0, 2048);
          send_at(s, 0, 100);
        end
        quiet_context(first_session + 1 + 4 * c);
      end
      set_class(c, 2048, 2048, 8);
    end
    set_defaults(0, 0);
  endtask

  // Find a segment whose join holds exactly the given bytes, returning its length or 0
  function automatic int edge_segment(int s, int want, output int lo);
    tre_session ctx = model.session[s];
    for (int attempt = 0; attempt < 24; attempt++) begin
      lo = urange(1, 2000);
      for (int hi = lo + 1; hi <= 2048; hi++) begin
        int bytes;
        ctx.join_range(lo, hi);
        bytes = ctx.join_bytes();
        if (bytes > want || ctx.join_lo.size() > 8) break;
        if (bytes == want) return hi - lo;
      end
    end
    return 0;
  endfunction

  // Byte limit at its exact edge: one byte over is refused, the limit itself accepted
  task automatic byte_limit_edges(int first_session, int rounds);
    int sent[2] = '{0, 0};
    note($sformatf("limits: byte limit edges over %0d rounds", rounds));
    for (int round = 0; round < rounds; round++) begin
      int limit = round < 2 ? 2047 - round : urange(1, 2046);
      set_class(2, 2048, limit, 8);
      set_defaults(2, round % 2);
      for (int lane = 0; lane < 4; lane++) begin
        int s = first_session + lane;
        open_session(s, rand32(), 2, round % 2);
        repeat (urange(0, 5)) send_at(s, urange(1, 1990), urange(1, limit / 3 + 1));
        for (int want = limit + 1; want >= limit; want--) begin
          int lo;
          int length = edge_segment(s, want, lo);
          if (length > 0) begin
            send_at(s, lo, length, 800 + round);
            sent[want - limit]++;
          end
        end
      end
      wait_idle(20);
      for (int lane = 0; lane < 4; lane++) context_check(first_session + lane);
    end
    note($sformatf("limits: %0d segments at the byte limit and %0d one byte over", sent[0], sent[1]));
    for (int lane = 0; lane < 4; lane++) emit(stim.segment(first_session + lane, rp_of(first_session + lane), 0, 0, 1));
    set_class(2, 2048, 2048, 8);
  endtask

  // Out-of-order joins of exactly 0 to 8 held intervals on every lane. Each interval limit takes
  // the held counts whose join just fits and those one interval over it, held under a limit of 8
  // and then lowered.
  task automatic interval_limit_joins(int first_session);
    int sent[2] = '{0, 0};
    note("limits: joins of 0 to 8 held intervals at each interval limit");
    for (int limit = 1; limit <= 8; limit++) begin
      int held[$];
      int joined[$];
      for (int n = 0; n <= 8; n++) begin
        if (n + limit - 1 <= 8) begin
          held.push_back(n + limit - 1);
          joined.push_back(n);
        end
        if (n + limit <= 8) begin
          held.push_back(n + limit);
          joined.push_back(n);
        end
      end

      // hold the intervals, 200 bytes apart
      set_class(3, 2048, 2048, 8);
      set_defaults(3, limit % 2);
      foreach (held[i]) begin
        for (int lane = 0; lane < 4; lane++) begin
          int s = first_session + 4 * i + lane;
          open_session(s, rand32(), 3, limit % 2);
          for (int k = 0; k < held[i]; k++) send_at(s, 120 + 200 * k, urange(1, 70));
        end
      end
      set_class(3, 2048, 2048, limit);

      // join intervals first to first + n - 1, from inside, ahead or adjacent
      foreach (held[i]) begin
        for (int lane = 0; lane < 4; lane++) begin
          int s = first_session + 4 * i + lane;
          tre_session ctx = model.session[s];
          int n = joined[i];
          int first = urange(0, held[i] - n);
          int lo;
          int hi;
          if (n == 0) begin
            lo = 120 + 200 * first - urange(40, 110);
            hi = lo + urange(1, 30);
          end else begin
            lo = ctx.ivl_lo[first] - urange(0, 100);
            if (chance(25)) lo = ctx.ivl_hi[first];
            hi = ctx.ivl_hi[first + n - 1] + urange(0, 100);
            if (chance(25)) hi = ctx.ivl_lo[first + n - 1];
            if (hi <= lo) hi = lo + urange(1, 100);
          end
          ctx.join_range(lo, hi);
          sent[ctx.join_lo.size() > limit]++;
          send_at(s, lo, hi - lo, 900 + limit);
        end
      end
      wait_idle(20);
      for (int i = 0; i < held.size(); i += 3) context_check(first_session + 4 * i);
      reg_check(12'h130);
      reg_check(12'h134);

      // empty every session for the next limit
      for (int s = first_session; s < first_session + 4 * held.size(); s++) send_at(s, 0, 0, -1, 1);
    end
    note($sformatf("limits: %0d joins within the interval limit and %0d over it", sent[0], sent[1]));
    set_class(3, 2048, 2048, 8);
    set_defaults(0, 0);
    wait_idle(20);
    reg_check(12'h004);
  endtask

  // In-order segments behind a stalled egress, with the buffer held down to the reserve or a few
  // chunks over it, so that the free lists run dry while the runs wait to be sent. With 42 chunks
  // free the second run finds four, so that it stops right after the held word of position 4.
  // The second step leaves three chunks before runs of one position on fresh sessions.
  task automatic free_list_drain(int first_session, int free);
    int s = first_session;
    note($sformatf("limits: free lists drained by in-order runs behind a stalled egress, %0d chunks free",
                   free > 0 ? free : model.free_chunks()));
    configure(12'h00C, 10);
    if (free > 0) fill_chunks(first_session, free);
    while (model.session[s].open) s++;

    // small held intervals in the second word of positions 4 and 9, which the runs merge
    for (int lane = 0; lane < 4; lane++) begin
      open_session(s + lane, 32'(lane) << 20, 0, lane % 2);
      for (int k = 0; k < 2; k++) emit(stim.segment(s + lane, (32'(lane) << 20) + 32'(64 * (4 + 5 * k) + 40), 8), 1);
    end
    wait_idle(20);
    reg_check(12'h004);

    // two runs of the largest size a lane, back to back
    egress_ready_percent = 0;
    for (int round = 0; round < 2; round++) begin
      for (int lane = 0; lane < 4; lane++) send_at(s + lane, 0, 2048, 1000 + round);
    end
    tick(600);
    reg_check(12'h004, 32'h0000_FFFF);
    egress_ready_percent = 100;
    wait_idle(20);
    reg_check(12'h004);

    // runs that leave three chunks, then runs of one position that each need a first chunk
    for (int lane = 0; lane < 4; lane++) open_session(s + 4 + lane, (32'(lane) << 20) + 32'h0008_0000);
    wait_idle(20);
    egress_ready_percent = 0;
    for (int left = model.free_chunks() - 3, lane = 0; left > 0; lane = (lane + 1) % 4) begin
      int count = left > 32 ? 32 : left;
      send_at(s + lane, 0, 64 * count, 1002);
      left -= count;
    end
    for (int k = 0; k < 6; k++) send_at(s + 4 + k % 4, 0, urange(1, 64 - int'(rp_of(s + 4 + k % 4) % 64)));
    tick(600);
    reg_check(12'h004, 32'h0000_FFFF);
    egress_ready_percent = 100;
    wait_idle(20);
    reg_check(12'h004);

    // empty what this step filled
    for (int t = first_session; t < s + 8; t++) if (model.session[t].open) send_at(t, 0, 0, -1, 1);
    wait_idle(20);
    reg_check(12'h004);
  endtask

  // RESERVE rewritten between 128 and 191 while lane 3 decides a stream of out-of-order segments of
  // two positions. With 129 chunks free every one is refused under either value, and nothing it does
  // changes the free count. A decision that took the low bits of 191 and the high bits of 128 would ask
  // for 127 chunks over its need and accept.
  task automatic reserve_written_under_traffic(int first_session, int writes);
    int s = first_session + 3;
    int accepted;
    bit done = 0;
    note($sformatf("limits: RESERVE rewritten %0d times while lane 3 refuses segments", writes));
    fill_chunks(first_session + 4, 129);
    open_session(s, rand32() & ~32'h3F, 0, 0);
    configure(12'h00C, 128);
    accepted = model.accepted_segments;

    // Space the headers so that the loops of lane 3 start in every phase of the register clock
    ingress_gap_percent = 80;
    fork
      begin
        while (!done) begin
          while (stim.beat_q.size() < 4) send_at(s, 48, 32);
          @(posedge clk);
        end
      end
      begin
        tick(50);
        for (int i = 0; i < writes; i++) begin
          tick(urange(0, 7));
          reg_write(12'h00C, i % 2 == 0 ? 191 : 128);
        end
        done = 1;
      end
    join
    ingress_gap_percent = 0;

    wait_idle(20);
    if (model.accepted_segments != accepted) fail("model accepts a segment while RESERVE changes");
    reg_check(12'h130);
    context_check(s);
    reg_check(12'h004);

    // empty what this step filled
    for (int t = first_session; t < first_session + 40; t++) if (model.session[t].open) send_at(t, 0, 0, -1, 1);
    configure(12'h00C, 64);
    wait_idle(20);
    reg_check(12'h004);
  endtask

  // Out-of-order segments whose kept range ends at a window below 2,048 bytes, at the exact edge of
  // the chunk check: RESERVE is set one chunk above what the kept positions leave free, then to it, so
  // that the first copy is refused and the second accepted
  task automatic window_end_reserve(int first_session);
    int windows[4] = '{1000, 1555, 317, 2047};
    int refused = 0;
    int accepted = 0;
    note("limits: chunk check at the reserve edge for segments cut at the window end");
    for (int c = 0; c < 4; c++) begin
      set_class(c, windows[c], 2048, 8);
      set_defaults(c, c % 2);
      for (int lane = 0; lane < 4; lane++) begin
        int s = first_session + lane;
        int window = windows[c];
        int lo;
        int length;
        int need;
        int free;
        segment_t g;
        open_session(s, rand32(), c, c % 2);

        // cut the kept range at the window end
        lo = (lane == 0) ? window - 1 : urange(1, window - 1);
        length = window - lo + urange(1, 200);
        if (length > 2048) length = 2048;
        g = stim.segment(s, rp_of(s) + 32'(lo), length);
        need = model.chunk_need(s, g.seq, length, 0);
        wait_idle(20);
        free = model.free_chunks();
        if (free - need < 33) begin
          fail($sformatf("only %0d chunks free for a chunk need of %0d in class %0d", free, need, c));
          continue;
        end

        // refuse one chunk short, then accept at the edge
        configure(12'h00C, 32'(free - need + 1));
        emit(g, 1);
        refused += (model.session[s].ivl_lo.size() == 0);
        configure(12'h00C, 32'(free - need));
        emit(g, 1);
        accepted += (model.session[s].ivl_lo.size() == 1);
        quiet_context(s);
        reg_check(12'h130);

        // release the held range
        send_at(s, 0, lo);
      end
      set_class(c, 2048, 2048, 8);
    end
    note($sformatf("limits: %0d segments refused one chunk short and %0d accepted at the reserve edge", refused, accepted));
    if (refused != 16 || accepted != 16) fail("model does not decide the window end segments at the reserve edge");
    configure(12'h00C, 64);
    set_defaults(0, 0);
    wait_idle(20);
    reg_check(12'h004);
  endtask

  // Window, byte and interval limits, reserve and free list
  task automatic test_limits();
    bit [31:0] base;
    egress_ready_percent = 100;
    case_reserve_overrun();

    // window trim
    note("limits: window of 100 bytes");
    set_class(1, 100, 2048, 8);
    open_session(60, 32'h0000_5000, 1, 0);
    send_at(60, 50, 100);
    send_at(60, 100, 10);
    send_at(60, 99, 10);
    send_at(60, -20, 200);
    send_at(60, -300, 100);
    send_at(60, 0, 100);
    quiet_context(60);
    set_class(1, 0, 2048, 8);
    reg_check(12'h014);
    open_session(61, rand32(), 1, 0);
    send_at(61, 0, 10);
    send_at(61, 1, 10);
    send_at(61, 0, 1);
    quiet_context(61);

    // byte limit
    note("limits: byte limit of 300");
    set_class(2, 2048, 300, 8);
    open_session(62, rand32(), 2, 0);
    send_at(62, 10, 100);
    send_at(62, 200, 200);
    send_at(62, 500, 1);
    send_at(62, 20, 10, 130);
    send_at(62, 400, 1);
    quiet_context(62);
    send_at(62, 0, 600);
    quiet_context(62);
    set_class(2, 2048, 0, 8);
    open_session(63, rand32(), 2, 1);
    send_at(63, 10, 1);
    send_at(63, 0, 40);
    send_at(63, 5, 1);
    quiet_context(63);
    set_class(2, 2048, 4095, 8);
    reg_check(12'h018);

    // interval limit from 1 to 8
    for (int k = 1; k <= 8; k++) begin
      int s = 64 + k;
      note($sformatf("limits: interval limit %0d", k));
      set_class(3, 2048, 2048, k);
      open_session(s, rand32(), 3, k % 2);
      for (int i = 0; i < k; i++) send_at(s, 10 + 100 * i, 10);
      send_at(s, 10 + 100 * k, 10);
      send_at(s, 5, 3);
      send_at(s, 20, 5);
      quiet_context(s);
      if (k > 1) begin
        send_at(s, 15, 100, 131);
        send_at(s, 10 + 100 * k, 10);
      end
      quiet_context(s);
      send_at(s, 0, 1000);
    end
    set_class(3, 2048, 2048, 0);
    reg_check(12'h01C);
    set_class(3, 2048, 2048, 15);
    reg_check(12'h01C);
    interval_limit_joins(600);

    // held bytes above a lowered limit refuse even a pure retransmission
    note("limits: class lowered under held bytes");
    set_class(1, 2048, 50, 8);
    open_session(80, rand32(), 0, 0);
    send_at(80, 100, 100);
    wait_idle(20);
    session_command(80, 1, 1, 0);
    send_at(80, 120, 10, 132);
    send_at(80, 0, 100);
    quiet_context(80);

    window_lowered_joins(400);
    byte_limit_edges(88, 14);

    // reserve values
    note("limits: reserve values");
    configure(12'h00C, 10);
    reg_check(12'h00C);
    configure(12'h00C, 2000);
    reg_check(12'h00C);
    configure(12'h00C, 32'hFFFF_FFFF);
    reg_check(12'h00C);
    configure(12'h00C, 500);
    reg_check(12'h00C);
    configure(12'h00C, 64);
    reserve_written_under_traffic(900, 48);

    // chunks of intervals that share a position
    note("limits: eight intervals in one chunk position");
    set_defaults(0, 0);
    base = rand32() & ~32'h3F;
    open_session(81, base, 0, 0);
    for (int i = 0; i < 8; i++) send_at(81, 1 + 2 * i + 64, 1);
    wait_idle();
    reg_check(12'h004);
    send_at(81, 64, 17);
    wait_idle();
    reg_check(12'h004);
    send_at(81, 0, 64, 0, 1);
    wait_idle();
    reg_check(12'h004);

    // fill the free list down to the reserve
    note("limits: free list filled to the reserve");
    for (int i = 0; i < 28; i++) begin
      int s = 100 + 4 * (i % 8) + (i / 8);
      open_session(s, 32'(i) << 12, 0, 0);
      send_at(s, 1, 2047);
    end
    wait_idle();
    reg_check(12'h004);
    open_session(140, 32'h0010_0000, 0, 0);
    send_at(140, 64, 2048 - 64, -1);
    wait_idle();
    reg_check(12'h004);
    open_session(141, 32'h0020_0000, 0, 0);
    emit(stim.segment(141, rp_of(141) + 1, 2047), 1);
    wait_idle();
    reg_check(12'h004);
    open_session(142, 32'h0030_0000, 0, 0);
    emit(stim.segment(142, rp_of(142) + 64, 1), 1);
    wait_idle();
    reg_check(12'h004);
    configure(12'h00C, 10);
    emit(stim.segment(142, rp_of(142) + 64, 31 * 64), 1);
    wait_idle();
    reg_check(12'h004);
    emit(stim.segment(142, rp_of(142) + 64 * 40, 1), 1);
    wait_idle();
    reg_check(12'h004);

    // in-order segments of the largest size still find chunks
    note("limits: largest in-order segments at the reserve");
    stim.stream_epoch[143]++;
    emit(stim.segment(143, 32'h0040_0020, 2048, 1));
    stim.stream_epoch[144]++;
    emit(stim.segment(144, 32'h0050_0020, 2048, 1));
    stim.stream_epoch[145]++;
    emit(stim.segment(145, 32'h0060_0020, 2048, 1));
    wait_idle();
    reg_check(12'h004);
    free_list_drain(700, 0);

    // close everything held
    for (int s = 0; s < 256; s++) begin
      if (model.session[s].open) emit(stim.segment(s, rp_of(s), 0, 0, 1));
    end
    wait_idle();
    reg_check(12'h004);
    free_list_drain(700, 42);
    configure(12'h00C, 64);
    window_end_reserve(160);
  endtask

  // Framing of short, long and empty segments
  task automatic test_framing();
    segment_t g;
    egress_ready_percent = 100;

    // power-on leaves the framer discarding
    note("framing: beats before the first header");
    ingress_enable = 0;
    core_reset(CORE_RESET_MIN_CYCLES);
    emit_stray(3, 0);
    emit_stray(2, 1);
    emit_stray(1, 0);
    ingress_enable = 1;
    wait_ready();
    case_short_later_header();
    open_session(200, 32'h0000_1000);

    // short by tlast
    note("framing: short segments ended by tlast");
    g = stim.segment(200, rp_of(200), 200);
    g.beats = 3;
    emit(g);
    send_at(200, 0, 50);
    open_session(201, rand32());
    send_at(201, 0, 10);
    g = stim.segment(201, rp_of(201) + 100, 300);
    g.beats = 2;
    emit(g);
    send_at(201, 0, 100);
    open_session(210, rand32());
    send_at(210, 300, 100);
    g = stim.segment(210, rp_of(210), 300);
    g.beats = 2;
    emit(g);
    open_session(211, rand32());
    send_at(211, 30, 20);
    g = stim.segment(211, rp_of(211) - 40, 200);
    g.beats = 1;
    emit(g);
    open_session(212, rand32());
    g = stim.segment(212, rp_of(212), 100, 0, 1);
    g.beats = 2;
    emit(g);
    quiet_context(200);
    quiet_context(201);

    // short by the next header
    note("framing: short segments ended by a header");
    open_session(202, rand32());
    g = stim.segment(202, rp_of(202), 300);
    g.beats = 4;
    g.early_last = 0;
    emit(g);
    send_at(202, 128, 100);
    open_session(203, rand32());
    g = stim.segment(203, rp_of(203) + 50, 300);
    g.beats = 3;
    g.early_last = 0;
    emit(g);
    emit(stim.segment(207, rand32(), 20));
    open_session(213, rand32());
    g = stim.segment(213, rp_of(213), 1000);
    g.beats = 20;
    g.early_last = 0;
    emit(g);
    g = stim.segment(214, rand32(), 40, 1);
    stim.stream_epoch[214]++;
    emit(g);
    quiet_context(202);

    // long segments
    note("framing: long segments");
    open_session(204, rand32());
    g = stim.segment(204, rp_of(204), 100);
    g.extra = 3;
    emit(g);
    g = stim.segment(204, rp_of(204), 64);
    g.no_last = 1;
    g.extra = 2;
    g.extra_last = 0;
    emit(g);
    g = stim.segment(204, rp_of(204), 64);
    g.no_last = 1;
    emit(g);
    g = stim.segment(204, rp_of(204), 32);
    g.extra = 1;
    emit(g);
    emit_stray(2, 0);
    send_at(204, 0, 10);
    g = stim.segment(204, rp_of(204), 4000);
    emit(g);
    quiet_context(204);

    // zero-length segments
    note("framing: zero-length segments");
    open_session(205, rand32());
    send_at(205, 0, 0);
    send_at(205, 10, 0);
    send_at(205, 0, 40);
    g = stim.segment(205, rp_of(205), 0);
    g.no_last = 1;
    emit(g);
    emit_stray(1, 1);
    send_at(205, 0, 0, -1, 1);
    quiet_context(205);
    send_at(205, 0, 0);
    send_at(205, 0, 10);
    emit(stim.segment(206, rand32(), 0));
    stim.stream_epoch[206]++;
    emit(stim.segment(206, 32'hFFFF_FFF0, 0, 1, 1));
    quiet_context(206);

    // short segment on a closed session and with open and close
    g = stim.segment(209, rand32(), 100);
    g.beats = 1;
    emit(g);
    stim.stream_epoch[208]++;
    g = stim.segment(208, rand32(), 200, 1, 1);
    g.beats = 3;
    emit(g);
    quiet_context(208);
  endtask

  // Registers and session commands
  task automatic test_csr();
    bit [11:0] unmapped[8] = '{12'h030, 12'h034, 12'h0FC, 12'h10C, 12'h150, 12'h200, 12'h800, 12'hFFC};
    bit [11:0] read_only[8] = '{12'h000, 12'h004, 12'h024, 12'h028, 12'h02C, 12'h100, 12'h108, 12'h14C};
    bit [31:0] history[$];
    longint start;
    egress_ready_percent = 100;

    // reset values
    note("csr: reset values");
    for (bit [12:0] a = 0; a <= 12'h02C; a += 4) reg_check(12'(a));
    for (bit [12:0] a = 12'h100; a <= 12'h14C; a += 4) if (a != 12'h10C) reg_check(12'(a));
    reg_check(12'h114);
    reg_check(12'h144);

    // write and read back, with values outside each range
    note("csr: write and read back");
    reg_write(12'h008, 32'hFFFF_FFFF);
    reg_check(12'h008);
    reg_write(12'h008, 32'h0000_0012);
    reg_check(12'h008);
    foreach (unmapped[i]) begin
      reg_write(12'h00C, 32'(i * 150));
      reg_check(12'h00C);
    end
    reg_write(12'h00C, 32);
    reg_check(12'h00C);
    reg_write(12'h00C, 33);
    reg_check(12'h00C);
    reg_write(12'h00C, 1025);
    reg_check(12'h00C);
    reg_write(12'h00C, 1024);
    reg_check(12'h00C);
    for (int i = 0; i < 24; i++) begin
      int c = i % 4;
      bit [31:0] value = rand32();
      if (i == 0) value = 32'hFFFF_FFFF;
      if (i == 1) value = 0;
      if (i == 2) value = 32'h0880_0801;
      reg_write(12'h010 + 12'(4 * c), value);
      reg_check(12'h010 + 12'(4 * c));
    end
    reg_write(12'h020, 32'hFFFF_D3FF);
    reg_check(12'h020);

    // partial strobes, unmapped addresses and read-only registers
    note("csr: error responses");
    for (int strobe = 0; strobe < 15; strobe++) begin
      reg_write(12'h008, 32'h0000_0001, 4'(strobe));
      reg_write(12'h014, rand32(), 4'(strobe));
      reg_write(12'h020, 32'h0000_2005, 4'(strobe));
    end
    reg_check(12'h008);
    reg_check(12'h014);
    reg_check(12'h020);
    foreach (unmapped[i]) begin
      reg_check(unmapped[i]);
      reg_write(unmapped[i], rand32());
    end
    foreach (read_only[i]) begin
      reg_write(read_only[i], rand32());
      reg_check(read_only[i]);
    end
    reg_write(12'h020, 32'h0000_0005);
    reg_write(12'h020, 32'h0000_3005);
    reg_check(12'h024);
    reg_check(12'h02C);
    reg_write(12'h020, 32'h0000_2005);
    reg_check(12'h020);

    // channel order and back-pressure
    note("csr: channel order and back-pressure");
    reg_write(12'h008, 32'h0000_0011, 4'hF, 0, 3, 0);
    reg_check(12'h008, '1, 4);
    reg_write(12'h008, 32'h0000_0002, 4'hF, 4, 0, 5);
    reg_check(12'h008);
    reg_write(12'h00C, 32'd77, 4'hF, 2, 2, 2);
    reg_check(12'h00C, '1, 7);
    reg_check(12'h11C);
    reg_check(12'h118);
    reg_check(12'h11C);

    // commands on a closed and an open session
    note("csr: session commands");
    session_command(9, 1, 3, 1);
    context_check(9);
    configure(12'h008, 32'h0000_0012);
    stim.stream_epoch[9]++;
    emit(stim.segment(9, 32'h0100_0000, 0, 1));
    quiet_context(9);
    session_command(9, 1, 1, 0);
    context_check(9);
    send_at(9, 100, 50);
    quiet_context(9);
    configure(12'h008, 0);
    configure(12'h00C, 64);
    for (int c = 0; c < 4; c++) set_class(c, 2048, 2048, 8);

    // commands under saturated single-lane traffic
    note("csr: commands while sessions 0 and 4 fill every loop of lane 0");
    open_session(0, rand32());
    open_session(4, rand32());
    open_session(8, rand32());
    wait_idle(20);
    history.push_back(rp_of(0));
    start = cycle;
    fork
      begin
        while (cycle < start + 6000) begin
          while (stim.beat_q.size() < 24) begin
            emit(stim.segment(0, rp_of(0), 128));
            history.push_back(rp_of(0));
            if (history.size() > 200) void'(history.pop_front());
            emit(stim.segment(4, rp_of(4), 128));
          end
          @(posedge clk);
        end
      end
      begin
        tick(200);
        for (int i = 0; i < 30; i++) begin
          bit [31:0] value;
          bit [31:0] state;
          bit found = 0;
          session_command(8, 1, i % 4, i % 2);
          context_check(8);
          session_command(0, 2);
          reg_read(12'h024, value);
          reg_read(12'h02C, state);
          foreach (history[j]) if (history[j] == value) found = 1;
          if (!found) fail($sformatf("context of session 0 under traffic: release point 0x%08h was never reached", value));
          if (state[11:0] != 0 || state[15:12] != 0 || state[24] != 1)
            fail($sformatf("context of session 0 under traffic: state 0x%08h", state));
          tick(urange(0, 20));
        end
        back_to_back_commands();
      end
    join
    note($sformatf("csr: slowest command %0d cycles", command_worst));
  endtask

  // A second command write waits for the first to complete
  task automatic back_to_back_commands();
    longint first_b = 0;
    longint second_aw = 0;
    int responses = 0;
    int elapsed = 0;
    bit aw_on = 1;
    bit w_on = 1;
    bit aw_hit;
    bit w_hit;
    bit b_hit;
    bit [1:0] b_resp;
    longint edge_at;
    int phase = 0;
    @(negedge clk);
    axil_awvalid = 1'b1;
    axil_awaddr = 12'h020;
    axil_wvalid = 1'b1;
    axil_wdata = 32'h0001_1008;
    axil_wstrb = 4'hF;
    axil_bready = 1'b1;
    while (responses < 2 && elapsed < 400) begin
      @(posedge axil_clk);
      edge_at = cycle;
      elapsed++;
      aw_hit = aw_on && axil_awready;
      w_hit = w_on && axil_wready;
      b_hit = axil_bvalid && axil_bready;
      b_resp = axil_bresp;
      @(negedge clk);
      if (b_hit) begin
        responses++;
        if (b_resp != RESP_OKAY) fail("back-to-back command answered with an error");
        if (responses == 1) first_b = edge_at;
      end
      if (aw_hit) begin
        if (phase == 1) second_aw = edge_at;
        aw_on = 0;
        axil_awvalid = 1'b0;
      end
      if (w_hit) begin
        w_on = 0;
        axil_wvalid = 1'b0;
      end
      if (phase == 0 && !aw_on && !w_on) begin
        phase = 1;
        aw_on = 1;
        w_on = 1;
        axil_awvalid = 1'b1;
        axil_wvalid = 1'b1;
        axil_wdata = 32'h0010_2008;
      end
    end
    axil_idle();
    void'(model.write(12'h020, 32'h0001_1008, 4'hF));
    void'(model.write(12'h020, 32'h0010_2008, 4'hF));
    if (responses < 2) fail("back-to-back commands did not both complete");
    else if (second_aw < first_b)
      fail($sformatf("second command accepted at cycle %0d before the first completed at %0d", second_aw, first_b));
    reg_check(12'h020);
    reg_check(12'h02C);
  endtask

  // Long held chains joined by in-order segments while the egress is stalled: a short segment sends
  // one beat and frees the rest of the chain, a whole one sends the chain
  task automatic chains_behind_stalled_egress(int first_session);
    note("close: long chains joined and freed behind a stalled egress");
    for (int round = 0; round < 4; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        int s = first_session + lane;
        open_session(s, rand32(), 0, lane % 2);
        send_at(s, urange(1, 100), urange(1500, 1900));
      end
      wait_idle(20);
      egress_ready_percent = round < 2 ? 0 : 30;
      for (int lane = 0; lane < 4; lane++) begin
        int s = first_session + lane;
        if ((lane + round) % 2 == 0) begin
          segment_t g = stim.segment(s, rp_of(s), urange(200, 1000));
          g.beats = urange(1, 3);
          g.early_last = chance(50);
          emit(g);
        end else begin
          send_at(s, 0, urange(1, 300), -1, chance(50));
        end
      end
      tick(400);
      egress_ready_percent = 100;
      wait_idle(20);
      reg_check(12'h004);
      reg_check(12'h148);
    end
    for (int lane = 0; lane < 4; lane++) context_check(first_session + lane);
  endtask

  // Closes ahead of data, reopen and closed sessions
  task automatic test_close();
    bit [31:0] base;
    egress_ready_percent = 100;
    case_close_ahead();

    note("close: close ahead of the missing bytes");
    open_session(300, 32'd1000);
    emit(stim.segment(300, 32'd1100, 100, 0, 1));
    quiet_context(300);
    emit(stim.segment(300, 32'd1000, 100));
    quiet_context(300);
    emit(stim.segment(300, 32'd1200, 50));
    emit(stim.segment(300, 32'd1000, 10, 0, 1));
    quiet_context(300);

    note("close: several holes before the close point");
    open_session(304, 32'd5000);
    emit(stim.segment(304, 32'd5250, 50, 0, 1));
    emit(stim.segment(304, 32'd5100, 50));
    emit(stim.segment(304, 32'd5000, 50));
    quiet_context(304);
    emit(stim.segment(304, 32'd5150, 100));
    quiet_context(304);

    note("close: reopen of an open session");
    open_session(301, rand32());
    send_at(301, 100, 500);
    send_at(301, 700, 100);
    base = rand32();
    open_session(301, base, 0, 1);
    send_at(301, 0, 300);
    quiet_context(301);

    note("close: data held past the close point");
    open_session(302, rand32());
    send_at(302, 200, 100);
    send_at(302, 400, 30);
    send_at(302, 0, 100, -1, 1);
    quiet_context(302);
    send_at(302, 0, 100);

    note("close: close point replaced and below the release point");
    open_session(303, rand32());
    send_at(303, 400, 100, -1, 1);
    send_at(303, 200, 100, -1, 1);
    send_at(303, 0, 250);
    quiet_context(303);
    send_at(303, 0, 100);
    quiet_context(303);
    open_session(305, rand32());
    send_at(305, 0, 300);
    send_at(305, -200, 100, -1, 1);
    quiet_context(305);
    open_session(306, rand32());
    send_at(306, 0, 0, -1, 1);
    quiet_context(306);
    open_session(307, rand32());
    send_at(307, 500, 100);
    send_at(307, 0, 1000, -1, 1);
    quiet_context(307);

    // eight small intervals freed by each way that ends a session, on every lane
    note("close: eight intervals freed by a close, a reopen, a short segment and an empty close");
    for (int kind = 0; kind < 4; kind++) begin
      for (int lane = 0; lane < 4; lane++) begin
        int s = 320 + 4 * kind + lane;
        open_session(s, rand32());
        for (int i = 0; i < 8; i++) send_at(s, 100 + 240 * i + urange(0, 100), urange(1, 130));
      end
    end
    wait_idle(20);
    reg_check(12'h004);
    for (int lane = 0; lane < 4; lane++) begin
      segment_t g = stim.segment(328 + lane, rp_of(328 + lane), 100);
      g.beats = 1;
      send_at(320 + lane, 0, 50, -1, 1);
      open_session(324 + lane, rand32());
      emit(g);
      send_at(332 + lane, 0, 0, -1, 1);
    end
    wait_idle(20);
    reg_check(12'h004);
    reg_check(12'h148);
    reg_check(12'h14C);
    for (int s = 320; s < 336; s += 5) context_check(s);
    chains_behind_stalled_egress(340);

    note("close: open and close in one segment, closed sessions");
    stim.stream_epoch[308]++;
    emit(stim.segment(308, rand32(), 500, 1, 1));
    emit(stim.segment(308, rand32(), 100, 0, 1));
    emit(stim.segment(308, rand32(), 0));
    emit(stim.segment(309, rand32(), 1460, 0, 1));
    quiet_context(308);
    base = rand32();
    open_session(308, base, 0, 0, 100);
    send_at(308, 0, 100);
    quiet_context(308);
  endtask

  // Random traffic over many sessions
  task automatic random_segment(int sessions[$]);
    int s = sessions[urange(0, sessions.size() - 1)];
    tre_session ctx = model.session[s];
    int pick = urange(0, 99);
    int low = model.free_chunks() < model.reserve + 300;
    segment_t g;
    if (!ctx.open && pick < 90) pick = 0;
    if (low && ctx.open && ctx.ivl_lo.size() > 0 && pick >= 10) pick = 95;
    if (pick < 8) begin
      stim.stream_epoch[s]++;
      g = stim.segment(s, rand32(), urange(0, 1460), 1);
      emit(g);
    end else if (pick < 35) begin
      send_at(s, 0, urange(1, 1460), -1, chance(4));
    end else if (pick < 55) begin
      send_at(s, urange(1, 2100), urange(1, 1000));
    end else if (pick < 65) begin
      send_at(s, urange(-300, 2100), urange(1, 500), chance(50) ? 500 + urange(0, 3) : -1);
    end else if (pick < 72) begin
      int length = ctx.ivl_lo.size() > 0 ? ctx.ivl_lo[0] + urange(0, 60) : urange(1, 200);
      send_at(s, 0, length, -1, chance(5));
    end else if (pick < 76) begin
      g = stim.segment(s, rp_of(s) + 32'(chance(50) ? 0 : urange(1, 500)), urange(33, 1460));
      g.beats = urange(1, stim.beats_of(g.length) - 1);
      g.early_last = chance(50);
      emit(g);
    end else if (pick < 79) begin
      g = stim.segment(s, rp_of(s) + 32'(chance(50) ? 0 : urange(1, 500)), urange(0, 600));
      g.extra = urange(1, 4);
      g.extra_last = chance(70);
      g.no_last = chance(30);
      emit(g);
    end else if (pick < 83) begin
      send_at(s, chance(70) ? 0 : urange(-100, 300), 0, -1, chance(60));
    end else if (pick < 86) begin
      int other = urange(0, SESSIONS - 2);
      if (!model.session[other].open) emit(stim.segment(other, rand32(), urange(0, 300), 0, chance(50)));
    end else if (pick < 88) begin
      emit_stray(urange(1, 3), chance(50));
    end else if (pick < 90) begin
      stim.stream_epoch[s]++;
      emit(stim.segment(s, rp_of(s) + 32'(urange(-100, 100)), urange(0, 300), 1, chance(20)));
    end else begin
      int length = ctx.ivl_lo.size() > 0 ? ctx.ivl_hi[0] : urange(1, 600);
      send_at(s, 0, length, -1, chance(10));
    end
  endtask

  task automatic random_checkpoint(int sessions[$]);
    int readiness[3] = '{100, 70, 35};
    int gaps[3] = '{0, 10, 40};
    wait_idle(40);
    check_counters("random checkpoint");
    for (int i = 0; i < 4; i++) context_check(sessions[urange(0, sessions.size() - 1)]);
    for (int c = 1; c < 4; c++)
      if (chance(50)) set_class(c, urange(32, 2048), chance(20) ? urange(0, 2100) : urange(200, 2048), urange(0, 9));
    if (chance(50)) configure(12'h008, {27'h0, 1'(rand32()), 2'h0, 2'(rand32())});
    if (chance(30)) configure(12'h00C, urange(20, 200));
    for (int i = 0; i < 3; i++) session_command(sessions[urange(0, sessions.size() - 1)], 1, urange(0, 3), chance(50));
    egress_ready_percent = readiness[urange(0, 2)];
    ingress_gap_percent = gaps[urange(0, 2)];
    tick(8);
  endtask

  task automatic test_random();
    int sessions[$];
    int length = 40000;
    longint next_checkpoint;
    void'($value$plusargs("cycles=%d", length));
    for (int i = 0; i < 48; i++) sessions.push_back(urange(0, 250) * 4 + (i % 4));
    note($sformatf("random: %0d sessions for %0d cycles", sessions.size(), length));
    next_checkpoint = cycle + 2500;
    while (cycle < length) begin
      while (stim.beat_q.size() < 48 && cycle < length) random_segment(sessions);
      @(posedge clk);
      if (cycle > next_checkpoint) begin
        random_checkpoint(sessions);
        next_checkpoint = cycle + 2500;
      end
    end
    egress_ready_percent = 100;
    ingress_gap_percent = 0;
  endtask

  // Background traffic that pauses around resets
  bit traffic_run;
  bit traffic_pause;

  task automatic traffic(int first, int count);
    while (traffic_run) begin
      if (!traffic_pause) begin
        while (stim.beat_q.size() < 48 && !traffic_pause) stream_step(first + urange(0, count - 1), 25, 2, 2, 12);
      end
      @(posedge clk);
    end
  endtask

  // A reset in mid-traffic, then an ingress beat and a register access at once
  task automatic reset_in_traffic(int kind, int length);
    bit [31:0] value;
    longint released;
    traffic_run = 1;
    traffic_pause = 0;
    fork
      traffic(0, 64);
      begin
        tick(length);
        traffic_pause = 1;
        if (kind == 1) begin
          note("reset: register port reset alone in mid-traffic");
          fork
            reg_check(12'h014);
            begin
              tick(urange(0, 3));
              axil_reset(AXIL_RESET_MIN_CYCLES);
            end
          join
          released = cycle;
          reg_check(12'h000);
          if (read_accept_edge - released > 20)
            fail($sformatf("register read after the port reset accepted %0d cycles late", read_accept_edge - released));
          reg_check(12'h008);
          reg_check(12'h014);
        end else begin
          note($sformatf("reset: %s in mid-traffic", kind == 0 ? "core reset alone" : "both resets"));
          core_reset(CORE_RESET_MIN_CYCLES, kind == 2);
          for (int i = 0; i < 4; i++) begin
            stim.stream_epoch[1020 + i]++;
            emit(stim.segment(1020 + i, rand32(), urange(1, 300), 1));
          end
          reg_check(12'h004, ~32'h07FF_0000);
          reg_check(12'h008);
        end
        traffic_pause = 0;
        tick(1500);
        traffic_run = 0;
      end
    join
    check_idle("after the reset in traffic");
  endtask

  // Reset at a given cycle of one register transfer
  task automatic reset_during_transfer(int kind, bit is_write, int offset, bit command);
    bit [31:0] prior;
    bit [31:0] value;
    bit [1:0] resp;
    bit responded;
    longint start;
    longint reset_edge;
    bit [11:0] address = command ? 12'h020 : (is_write ? 12'h008 : 12'h100);
    bit [31:0] data = command ? 32'h0013_1007 : 32'h0000_0003;
    register_read_t before_reset;
    wait_idle(10);
    prior = model.read(12'h008).data;
    before_reset = model.read(address);
    @(negedge clk);
    while (axil_clk) @(negedge clk);
    start = cycle + 1;
    reset_edge = start + offset;
    fork
      begin
        if (is_write) axil_write_raw(address, data, 4'hF, resp, responded);
        else axil_read_raw(address, value, resp, responded);
      end
      begin
        repeat (offset) @(posedge clk);
        if (kind == 1) axil_reset(AXIL_RESET_MIN_CYCLES);
        else core_reset(CORE_RESET_MIN_CYCLES, kind == 2);
      end
    join
    if (kind != 1) wait_ready();

    if (kind == 0) begin
      longint accepted = is_write ? write_accept_edge : read_accept_edge;
      if (!responded) begin
        fail($sformatf("transfer to 0x%03h lost in a core reset at offset %0d", address, offset));
      end else if (accepted >= reset_edge + 3 && accepted < init_done_edge) begin
        fail($sformatf("transfer to 0x%03h accepted at cycle %0d inside the core reset from %0d", address, accepted, reset_edge));
      end else if (accepted >= init_done_edge && init_done_edge > reset_edge) begin
        // taken after the reset as a fresh access
        if (is_write) begin
          bit [1:0] want = model.write(address, data, 4'hF);
          if (resp != want) fail($sformatf("write after the reset answered %0d", resp));
        end else begin
          register_read_t want = model.read(address);
          if (resp != want.resp || value != want.data)
            fail($sformatf("read after the reset returned 0x%08h response %0d, expected 0x%08h", value, resp, want.data));
        end
      end else if (resp == RESP_OKAY) begin
        if (!is_write && value != before_reset.data)
          fail($sformatf("read across the reset at offset %0d returned 0x%08h, expected 0x%08h or an error", offset, value, before_reset.data));
      end else if (resp != RESP_SLVERR) begin
        fail($sformatf("transfer across the reset answered %0d", resp));
      end
    end else begin
      // a response may only come before the port reset acted
      if (responded) begin
        if (is_write && kind == 1) begin
          bit [1:0] want = model.write(address, data, 4'hF);
          if (resp != want) fail($sformatf("write before the port reset answered %0d", resp));
        end else if (!is_write) begin
          if (kind == 1 && (resp != RESP_OKAY || value != before_reset.data))
            fail($sformatf("read before the port reset returned 0x%08h response %0d", value, resp));
        end
      end else if (is_write && kind == 1) begin
        bit [31:0] now_value;
        reg_read(command ? 12'h020 : 12'h008, now_value);
        if (command) begin
          if (now_value == (data & 32'h0013_33FF)) void'(model.write(address, data, 4'hF));
        end else if (now_value == data) begin
          void'(model.write(address, data, 4'hF));
        end else if (now_value != prior) begin
          fail($sformatf("register held 0x%08h after a write cut by the port reset, expected 0x%08h or 0x%08h", now_value, prior, data));
        end
      end
      if (kind == 1) begin
        longint released = cycle;
        reg_check(12'h000);
        if (read_accept_edge - released > (command ? 60 : 20))
          fail($sformatf("register read after the port reset accepted %0d cycles late", read_accept_edge - released));
      end
    end
    if (command) begin
      if (kind == 1) begin
        // the command either ran in full or never started
        bit [31:0] state;
        session_command(7, 2);
        reg_read(12'h02C, state);
        if (state[17:16] == 2'd3 && state[20] == 1'b1) begin
          model.session[7].limit_class = 3;
          model.session[7].policy = 1;
        end else if (state[17:16] != 2'(model.session[7].limit_class) || state[20] != model.session[7].policy) begin
          fail($sformatf("session 7 has class %0d policy %0d after a command cut by the port reset", state[17:16], state[20]));
        end
        model.capture_context(7);
      end
      context_check(7);
    end
    reg_check(12'h008);
    reg_check(12'h100);
  endtask

  task automatic test_reset();
    int write_length;
    int read_length;
    longint start;
    bit [31:0] value;
    egress_ready_percent = 80;

    // each reset in mid-traffic at its minimum length
    reset_in_traffic(0, urange(1500, 2500));
    reset_in_traffic(1, urange(1500, 2500));
    reset_in_traffic(2, urange(1500, 2500));
    egress_ready_percent = 100;

    // time one write and one read
    wait_idle(10);
    for (int i = 0; i < 5; i++) emit(stim.segment(urange(0, 1000), rand32(), 10));
    wait_idle(10);
    start = cycle;
    reg_write(12'h008, 32'h0000_0012);
    write_length = int'(write_response_edge - start);
    start = cycle;
    reg_check(12'h100);
    read_length = int'(read_response_edge - start);
    note($sformatf("reset: a write takes %0d cycles and a read %0d", write_length, read_length));

    // sweep the reset over every cycle of a write and of a read
    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("reset: %s swept over a write and a read", kind == 0 ? "core reset" : (kind == 1 ? "register port reset" : "both resets")));
      for (int offset = 0; offset <= write_length + 2; offset += (kind == 0 ? 1 : 2)) begin
        if (model.read(12'h008).data != 32'h12) reg_write(12'h008, 32'h0000_0012);
        for (int i = 0; i < 2; i++) emit(stim.segment(urange(0, 1000), rand32(), 10));
        reset_during_transfer(kind, 1, offset, 0);
      end
      for (int offset = 0; offset <= read_length + 2; offset += (kind == 0 ? 1 : 2)) begin
        for (int i = 0; i < 2; i++) emit(stim.segment(urange(0, 1000), rand32(), 10));
        reset_during_transfer(kind, 0, offset, 0);
      end
    end
    note("reset: register port reset swept over a session command");
    for (int offset = 0; offset <= write_length + 40; offset += 2) begin
      reset_during_transfer(1, 1, offset, 1);
    end
    for (int offset = 0; offset <= write_length + 4; offset += 4) begin
      reset_during_transfer(0, 1, offset, 1);
    end
  endtask

  // Each run in its own process, which keeps every process small to compile
  bit test_start;
  bit test_finished;

  initial begin : run_workload
    wait (test_start);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1;
    end
  end

  initial begin : run_headers
    wait (test_start);
    if (test_name == "headers") begin
      string path;
      if ($value$plusargs("offset_list=%s", path)) begin
        test_listed_rate(path);
      end else begin
        test_headers();
        test_rates();
      end
      test_finished = 1;
    end
  end

  initial begin : run_latency
    wait (test_start);
    if (test_name == "latency") begin
      test_latency();
      test_finished = 1;
    end
  end

  initial begin : run_overlap
    wait (test_start);
    if (test_name == "overlap") begin
      test_overlap();
      test_finished = 1;
    end
  end

  initial begin : run_limits
    wait (test_start);
    if (test_name == "limits") begin
      test_limits();
      test_finished = 1;
    end
  end

  initial begin : run_framing
    wait (test_start);
    if (test_name == "framing") begin
      test_framing();
      test_finished = 1;
    end
  end

  initial begin : run_csr
    wait (test_start);
    if (test_name == "csr") begin
      test_csr();
      test_finished = 1;
    end
  end

  initial begin : run_close
    wait (test_start);
    if (test_name == "close") begin
      test_close();
      test_finished = 1;
    end
  end

  initial begin : run_reset
    wait (test_start);
    if (test_name == "reset" || test_name == "reset_random") begin
      test_reset();
      test_finished = 1;
    end
  end

  initial begin : run_random
    wait (test_start);
    if (test_name == "random") begin
      test_random();
      test_finished = 1;
    end
  end

  initial begin : run_unknown
    wait (test_start);
    case (test_name)
      "workload", "headers", "latency", "overlap", "limits", "framing", "csr", "close", "reset", "reset_random", "random": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        test_finished = 1;
      end
    endcase
  end

  // Watchdog
  initial begin
    max_cycles = 200000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    forever begin
      @(posedge clk);
      if (cycle > max_cycles && !run_done) begin
        $display("BENCH FAIL: watchdog at cycle %0d (limit %0d)", cycle, max_cycles);
        $finish;
      end
    end
  end

  // Test sequence
  initial begin
    int inject;
    ing_tvalid = 0;
    ing_tdata = 0;
    ing_tlast = 0;
    ing_hdr_valid = 0;
    ing_hdr_session = 0;
    ing_hdr_seq = 0;
    ing_hdr_len = 0;
    ing_hdr_open = 0;
    ing_hdr_close = 0;
    egr_tready = 0;
    axil_awvalid = 0;
    axil_awaddr = 0;
    axil_wvalid = 0;
    axil_wdata = 0;
    axil_wstrb = 0;
    axil_bready = 0;
    axil_arvalid = 0;
    axil_araddr = 0;
    axil_rready = 0;
    scan_en = 0;
    scan_in = 0;
    rst_n = 0;
    axil_rst_n = 0;
    errors = 0;
    run_done = 0;
    test_start = 0;
    test_finished = 0;
    core_low_edges = 0;
    axil_low_edges = 0;
    core_low_axil_edges = 0;
    release_edge = 0;
    init_done = 0;
    init_done_edge = 0;
    core_judging = 0;
    axil_judging = 0;
    presenting = 0;
    gap_count = 0;
    ingress_enable = 1;
    ingress_gap_percent = 0;
    hold_header_fields = 0;
    ingress_transfers = 0;
    header_transfers = 0;
    last_header_edge = 0;
    last_ingress_edge = 0;
    egress_ready_percent = 100;
    egress_transfers = 0;
    last_egress_edge = 0;
    rests = 0;
    held_valid = 0;
    first_in_edge = 0;
    first_out_edge = 0;
    latency_armed = 0;
    writes_open = 0;
    reads_open = 0;
    aw_done = 0;
    w_done = 0;
    b_held = 0;
    r_held = 0;
    last_b_edge = 0;
    last_r_edge = 0;
    last_aw_edge = 0;
    last_ar_edge = 0;
    last_w_edge = 0;
    axil_abort = 0;
    command_worst = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    inject = 0;
    void'($value$plusargs("inject=%d", inject));
    min_headers = 950;
    void'($value$plusargs("min_headers=%d", min_headers));
    model = new();
    model.inject = inject;
    framer = new(model);
    stim = new(model, framer, seed);
    note($sformatf("test %s seed %0d clock %0.3f ns%s", test_name, seed, period_ns,
                   inject != 0 ? $sformatf(", a byte of expected egress beat %0d corrupted", inject) : ""));

    power_on();
    test_start = 1;
    while (!test_finished) @(posedge clk);
    check_idle("end of run");
    note($sformatf("segments %0d, short %0d, discarded beats %0d, bytes in %0d and out %0d", model.segments,
                   model.short_segments, model.discarded_beats, model.rx_bytes, model.tx_bytes));
    note($sformatf("trimmed %0d below and %0d past the window, refused %0d, closed %0d, conflicts %0d, reclaimed %0d",
                   model.trim_below_bytes, model.trim_window_bytes, model.limit_drop_bytes, model.closed_drop_bytes,
                   model.conflict_bytes, model.reclaim_bytes));
    note($sformatf("segments with kept bytes accepted %0d (%0d out of order) and refused %0d", model.accepted_segments,
                   model.ahead_segments, model.refused_segments));

    run_done = 1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
