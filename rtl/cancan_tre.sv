// TCP stream normalizer slice
module cancan_tre
  import tre_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axil_clk,
  input  logic         axil_rst_n,

  input  logic         ing_tvalid,
  output logic         ing_tready,
  input  logic [255:0] ing_tdata,
  input  logic         ing_tlast,
  input  logic         ing_hdr_valid,
  input  logic [9:0]   ing_hdr_session,
  input  logic [31:0]  ing_hdr_seq,
  input  logic [11:0]  ing_hdr_len,
  input  logic         ing_hdr_open,
  input  logic         ing_hdr_close,

  output logic         egr_tvalid,
  input  logic         egr_tready,
  output logic [255:0] egr_tdata,
  output logic [31:0]  egr_tkeep,
  output logic         egr_tlast,
  output logic [9:0]   egr_session,
  output logic [31:0]  egr_seq,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Core reset, registered at the port
  // Each unit registers its own copy from the port register, so that no reset tree spans the block. The
  // copy below serves the lane order and the block ready flag here.
  logic rst_n_port;
  logic core_rst;

  always_ff @(posedge clk) begin
    rst_n_port <= rst_n;
    core_rst <= !rst_n_port;
  end

  // AXI4-Lite reset, likewise in its own domain
  logic axil_rst_n_port;
  logic axil_rst;

  always_ff @(posedge axil_clk) begin
    axil_rst_n_port <= axil_rst_n;
    axil_rst <= !axil_rst_n_port;
  end

  // Scan outputs stay low until the layout stitches the chains
  assign scan_out = '0;

  // Configuration and commands
  limit_class_t [3:0] limit_class;
  logic [1:0]         default_class;
  logic               default_policy;
  logic [10:0]        reserve;
  logic               cmd_valid;
  logic [9:0]         cmd_session;
  logic [1:0]         cmd_op;
  logic [1:0]         cmd_class;
  logic               cmd_policy;
  logic               cmd_done;
  context_t           cmd_context;

  // Status and counter increments
  logic               init_done;
  logic [10:0]        free_chunks;
  logic [10:0]        avail_chunks;
  logic               seg_start;
  logic               seg_short;
  logic               beat_discard;
  logic               rx_valid;
  logic [11:0]        rx_bytes;
  logic [5:0]         tx_bytes;
  logic [6:0]         conflict_bytes;

  // Ingress to lanes and resolver
  logic               hdr_valid;
  header_t            hdr;
  logic               hdr_ready;
  logic               word_valid;
  logic               word_ready;
  logic [255:0]       word_data0;
  logic [31:0]        word_mask0;
  logic               word_two;
  logic [255:0]       word_data1;
  logic [31:0]        word_mask1;
  logic               word_last;
  logic               word_short;

  tre_ingress u_ingress (
    .clk             (clk),
    .rst_n_port      (rst_n_port),
    .scan_en         (scan_en),
    .init_done       (init_done),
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
    .hdr_valid       (hdr_valid),
    .hdr             (hdr),
    .hdr_ready       (hdr_ready),
    .word_valid      (word_valid),
    .word_ready      (word_ready),
    .word_data0      (word_data0),
    .word_mask0      (word_mask0),
    .word_two        (word_two),
    .word_data1      (word_data1),
    .word_mask1      (word_mask1),
    .word_last       (word_last),
    .word_short      (word_short),
    .seg_start       (seg_start),
    .seg_short       (seg_short),
    .beat_discard    (beat_discard),
    .rx_valid        (rx_valid),
    .rx_bytes        (rx_bytes)
  );

  // Lanes
  logic [LANES-1:0]   lane_start;
  logic [LANES-1:0]   lane_start_ready;
  logic [LANES-1:0]   lane_ready;
  logic [LANES-1:0]   lane_cmd_valid;
  logic [LANES-1:0]   lane_cmd_done;
  context_t           lane_cmd_context [LANES];
  logic [LANES-1:0]   lane_head_take;
  logic [LANES-1:0]   lane_hold;
  logic [LANES-1:0]   lane_deciding;
  logic [LANES-1:0]   lane_reserve_add_valid;
  logic [5:0]         lane_reserve_add [LANES];
  logic [LANES-1:0]   lane_decision_valid;
  decision_t          lane_decision [LANES];
  logic [LANES-1:0]   lane_trim_below_valid;
  logic [11:0]        lane_trim_below [LANES];
  logic [LANES-1:0]   lane_trim_window_valid;
  logic [11:0]        lane_trim_window [LANES];
  logic [LANES-1:0]   lane_limit_drop_valid;
  logic [11:0]        lane_limit_drop [LANES];
  logic [LANES-1:0]   lane_closed_drop_valid;
  logic [11:0]        lane_closed_drop [LANES];
  logic [LANES-1:0]   lane_reclaim_valid;
  logic [11:0]        lane_reclaim [LANES];
  logic               head_valid;
  logic [9:0]         head_chunk;
  logic               decision_space;
  logic [5:0]         reserve_inflight;

  // Dispatch the queue head to its lane, while the resolver has room for the decision
  logic [$clog2(LANES)-1:0] hdr_lane;
  logic [$clog2(LANES)-1:0] cmd_lane;

  assign hdr_lane = $clog2(LANES)'(hdr.session % LANES);
  assign cmd_lane = $clog2(LANES)'(cmd_session % LANES);
  assign hdr_ready = lane_start_ready[hdr_lane] && decision_space;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign lane_start[i] = hdr_valid && hdr_ready && (hdr_lane == i);
    assign lane_cmd_valid[i] = cmd_valid && (cmd_lane == i);

    tre_lane #(
      .LANE  (i),
      .LANES (LANES)
    ) u_lane (
      .clk                 (clk),
      .rst_n_port          (rst_n_port),
      .start               (lane_start[i]),
      .hdr                 (hdr),
      .start_ready         (lane_start_ready[i]),
      .lane_ready          (lane_ready[i]),
      .cmd_valid           (lane_cmd_valid[i]),
      .cmd_session         (cmd_session),
      .cmd_op              (cmd_op),
      .cmd_class           (cmd_class),
      .cmd_policy          (cmd_policy),
      .cmd_done            (lane_cmd_done[i]),
      .cmd_context         (lane_cmd_context[i]),
      .limit_class         (limit_class),
      .default_class       (default_class),
      .default_policy      (default_policy),
      .reserve             (reserve),
      .head_valid          (head_valid),
      .head_chunk          (head_chunk),
      .head_take           (lane_head_take[i]),
      .hold                (lane_hold[i]),
      .deciding            (lane_deciding[i]),
      .avail_chunks        (avail_chunks),
      .reserve_inflight    (reserve_inflight),
      .reserve_add_valid   (lane_reserve_add_valid[i]),
      .reserve_add         (lane_reserve_add[i]),
      .decision_valid      (lane_decision_valid[i]),
      .decision            (lane_decision[i]),
      .trim_below_valid    (lane_trim_below_valid[i]),
      .trim_below          (lane_trim_below[i]),
      .trim_window_valid   (lane_trim_window_valid[i]),
      .trim_window         (lane_trim_window[i]),
      .limit_drop_valid    (lane_limit_drop_valid[i]),
      .limit_drop          (lane_limit_drop[i]),
      .closed_drop_valid   (lane_closed_drop_valid[i]),
      .closed_drop         (lane_closed_drop[i]),
      .reclaim_bytes_valid (lane_reclaim_valid[i]),
      .reclaim_bytes       (lane_reclaim[i])
    );
  end

  // Order the lanes' decision stages
  // A lane that reaches its decision stage while others wait there holds until they have decided. At most one
  // header starts a loop in a cycle, so the lanes met there are exactly the older ones.
  logic [LANES-1:0]   lane_older [LANES];

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (core_rst) begin
        lane_older[i] <= '0;
      end else if (lane_deciding[i]) begin
        lane_older[i] <= lane_older[i] & lane_deciding;
      end else begin
        lane_older[i] <= lane_deciding;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_hold[i] = |(lane_older[i] & lane_deciding);
    end
  end

  // Merge the lanes' outputs, since at most one lane decides in a cycle
  // A lane drives its decision and reservation at zero unless it has one, so those need no gating here.
  logic               head_take;
  logic               reserve_add_valid;
  logic [5:0]         reserve_add;
  logic               decision_valid;
  decision_t          decision;
  logic               trim_below_valid;
  logic [11:0]        trim_below_bytes;
  logic               trim_window_valid;
  logic [11:0]        trim_window_bytes;
  logic               limit_drop_valid;
  logic [11:0]        limit_drop_bytes;
  logic               closed_drop_valid;
  logic [11:0]        closed_drop_bytes;
  logic               reclaim_valid;
  logic [11:0]        reclaim_bytes;

  // Merge the decisions of each half of the row at its end, since lanes 0 and 1 stand at the west end and
  // lanes 2 and 3 at the east end. Each merge is kept, so that one decision crosses from each end.
  (* keep *) decision_t decision_west;
  (* keep *) decision_t decision_east;

  always_comb begin
    decision_west = '0;
    decision_east = '0;
    for (int i = 0; i < LANES; i++) begin
      if (i < LANES / 2) begin
        decision_west = decision_west | lane_decision[i];
      end else begin
        decision_east = decision_east | lane_decision[i];
      end
    end
  end

  always_comb begin
    head_take = 1'b0;
    reserve_add_valid = 1'b0;
    reserve_add = '0;
    decision_valid = 1'b0;
    decision = decision_west | decision_east;
    trim_below_valid = 1'b0;
    trim_below_bytes = '0;
    trim_window_valid = 1'b0;
    trim_window_bytes = '0;
    limit_drop_valid = 1'b0;
    limit_drop_bytes = '0;
    closed_drop_valid = 1'b0;
    closed_drop_bytes = '0;
    reclaim_valid = 1'b0;
    reclaim_bytes = '0;
    cmd_done = 1'b0;
    cmd_context = '0;
    for (int i = 0; i < LANES; i++) begin
      head_take = head_take | lane_head_take[i];
      reserve_add_valid = reserve_add_valid | lane_reserve_add_valid[i];
      reserve_add = reserve_add | lane_reserve_add[i];
      decision_valid = decision_valid | lane_decision_valid[i];
      trim_below_valid = trim_below_valid | lane_trim_below_valid[i];
      trim_below_bytes = trim_below_bytes | (lane_trim_below_valid[i] ? lane_trim_below[i] : '0);
      trim_window_valid = trim_window_valid | lane_trim_window_valid[i];
      trim_window_bytes = trim_window_bytes | (lane_trim_window_valid[i] ? lane_trim_window[i] : '0);
      limit_drop_valid = limit_drop_valid | lane_limit_drop_valid[i];
      limit_drop_bytes = limit_drop_bytes | (lane_limit_drop_valid[i] ? lane_limit_drop[i] : '0);
      closed_drop_valid = closed_drop_valid | lane_closed_drop_valid[i];
      closed_drop_bytes = closed_drop_bytes | (lane_closed_drop_valid[i] ? lane_closed_drop[i] : '0);
      reclaim_valid = reclaim_valid | lane_reclaim_valid[i];
      reclaim_bytes = reclaim_bytes | (lane_reclaim_valid[i] ? lane_reclaim[i] : '0);
      cmd_done = cmd_done | lane_cmd_done[i];
      cmd_context = cmd_context | (lane_cmd_done[i] ? lane_cmd_context[i] : '0);
    end
  end

  // A reservation made in the previous cycle reaches the free count one cycle later
  assign reserve_inflight = reserve_add;

  // Block ready once the free lists and every lane's contexts are built
  logic chunks_ready;
  logic block_ready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      block_ready <= 1'b0;
    end else begin
      block_ready <= chunks_ready && (&lane_ready);
    end
  end

  assign init_done = block_ready;

  // Resolver, chunk manager, payload banks and release
  logic               wr_even_valid;
  logic [9:0]         wr_even_chunk;
  logic [255:0]       wr_even_data;
  logic               wr_odd_valid;
  logic [9:0]         wr_odd_chunk;
  logic [255:0]       wr_odd_data;
  logic               rr_valid;
  logic [9:0]         rr_chunk;
  logic               rr_word;
  logic               rr_grant;
  logic               rr_rvalid;
  logic [255:0]       rr_rdata;
  logic               alloc_valid;
  logic [9:0]         alloc_chunk;
  logic               alloc_take;
  logic               alloc_reserved;
  logic               reserve_return_valid;
  logic [5:0]         reserve_return;
  logic               reclaim_chain_valid;
  reclaim_t           reclaim_chain;
  logic               reclaim_chain_ready;
  logic               rl_valid;
  logic               rl_write;
  logic [9:0]         rl_chunk;
  logic [31:0]        rl_wdata;
  logic               rl_grant;
  logic               rl_rvalid;
  logic [19:0]        rl_rdata;
  logic               desc_valid;
  logic [9:0]         desc_session;
  logic [31:0]        desc_rp;
  logic [11:0]        desc_len;
  logic [5:0]         desc_positions;
  logic [5:0]         desc_listed;
  logic               desc_ready;
  logic [1:0]         chunk_valid;
  logic [9:0]         chunk_first;
  logic [9:0]         chunk_second;
  logic               chunk_ready;
  logic               end_valid;
  logic [11:0]        end_len;
  logic [9:0]         end_walk;
  logic               end_ready;
  logic [11:0]        progress;
  logic               ld_even_valid;
  logic [9:0]         ld_even_chunk;
  logic               ld_odd_valid;
  logic [9:0]         ld_odd_chunk;
  logic [7:0]         bank_busy;
  logic [255:0]       ld_even_rdata;
  logic [255:0]       ld_odd_rdata;
  logic               ll_valid;
  logic [9:0]         ll_chunk;
  logic [5:0]         ll_count;
  logic               ll_hold;
  logic               ll_rvalid;
  logic [9:0]         ll_next;
  logic               free0_valid;
  logic [9:0]         free0_chunk;
  logic               free1_valid;
  logic [9:0]         free1_chunk;
  logic               free_ready;

  tre_resolver u_resolver (
    .clk                  (clk),
    .rst_n_port           (rst_n_port),
    .decision_valid       (decision_valid),
    .decision             (decision),
    .decision_space       (decision_space),
    .word_valid           (word_valid),
    .word_ready           (word_ready),
    .word_data0           (word_data0),
    .word_mask0           (word_mask0),
    .word_two             (word_two),
    .word_data1           (word_data1),
    .word_mask1           (word_mask1),
    .word_last            (word_last),
    .word_short           (word_short),
    .wr_even_valid        (wr_even_valid),
    .wr_even_chunk        (wr_even_chunk),
    .wr_even_data         (wr_even_data),
    .wr_odd_valid         (wr_odd_valid),
    .wr_odd_chunk         (wr_odd_chunk),
    .wr_odd_data          (wr_odd_data),
    .rr_valid             (rr_valid),
    .rr_chunk             (rr_chunk),
    .rr_word              (rr_word),
    .rr_grant             (rr_grant),
    .rr_rvalid            (rr_rvalid),
    .rr_rdata             (rr_rdata),
    .alloc_valid          (alloc_valid),
    .alloc_chunk          (alloc_chunk),
    .alloc_take           (alloc_take),
    .alloc_reserved       (alloc_reserved),
    .reserve_return_valid (reserve_return_valid),
    .reserve_return       (reserve_return),
    .reclaim_valid        (reclaim_chain_valid),
    .reclaim              (reclaim_chain),
    .reclaim_ready        (reclaim_chain_ready),
    .rl_valid             (rl_valid),
    .rl_write             (rl_write),
    .rl_chunk             (rl_chunk),
    .rl_wdata             (rl_wdata),
    .rl_grant             (rl_grant),
    .rl_rvalid            (rl_rvalid),
    .rl_rdata             (rl_rdata),
    .desc_valid           (desc_valid),
    .desc_session         (desc_session),
    .desc_rp              (desc_rp),
    .desc_len             (desc_len),
    .desc_positions       (desc_positions),
    .desc_listed          (desc_listed),
    .desc_ready           (desc_ready),
    .chunk_valid          (chunk_valid),
    .chunk_first          (chunk_first),
    .chunk_second         (chunk_second),
    .chunk_ready          (chunk_ready),
    .end_valid            (end_valid),
    .end_len              (end_len),
    .end_walk             (end_walk),
    .end_ready            (end_ready),
    .progress             (progress),
    .conflict             (conflict_bytes)
  );

  tre_chunk_mgr u_chunk_mgr (
    .clk                  (clk),
    .rst_n_port           (rst_n_port),
    .init_done            (chunks_ready),
    .head_valid           (head_valid),
    .head_chunk           (head_chunk),
    .head_take            (head_take),
    .reserve_add_valid    (reserve_add_valid),
    .reserve_add          (reserve_add),
    .avail_chunks         (avail_chunks),
    .free_chunks          (free_chunks),
    .alloc_valid          (alloc_valid),
    .alloc_chunk          (alloc_chunk),
    .alloc_take           (alloc_take),
    .alloc_reserved       (alloc_reserved),
    .reserve_return_valid (reserve_return_valid),
    .reserve_return       (reserve_return),
    .free0_valid          (free0_valid),
    .free0_chunk          (free0_chunk),
    .free1_valid          (free1_valid),
    .free1_chunk          (free1_chunk),
    .free_ready           (free_ready),
    .reclaim_valid        (reclaim_chain_valid),
    .reclaim              (reclaim_chain),
    .reclaim_ready        (reclaim_chain_ready),
    .rl_valid             (rl_valid),
    .rl_write             (rl_write),
    .rl_chunk             (rl_chunk),
    .rl_wdata             (rl_wdata),
    .rl_grant             (rl_grant),
    .rl_rvalid            (rl_rvalid),
    .rl_rdata             (rl_rdata),
    .ll_valid             (ll_valid),
    .ll_chunk             (ll_chunk),
    .ll_count             (ll_count),
    .ll_hold              (ll_hold),
    .ll_rvalid            (ll_rvalid),
    .ll_next              (ll_next)
  );

  tre_payload u_payload (
    .clk           (clk),
    .rst_n_port    (rst_n_port),
    .wr_even_valid (wr_even_valid),
    .wr_even_chunk (wr_even_chunk),
    .wr_even_data  (wr_even_data),
    .wr_odd_valid  (wr_odd_valid),
    .wr_odd_chunk  (wr_odd_chunk),
    .wr_odd_data   (wr_odd_data),
    .rr_valid      (rr_valid),
    .rr_chunk      (rr_chunk),
    .rr_word       (rr_word),
    .rr_grant      (rr_grant),
    .rr_rvalid     (rr_rvalid),
    .rr_rdata      (rr_rdata),
    .ld_even_valid (ld_even_valid),
    .ld_even_chunk (ld_even_chunk),
    .ld_odd_valid  (ld_odd_valid),
    .ld_odd_chunk  (ld_odd_chunk),
    .bank_busy     (bank_busy),
    .ld_even_rdata (ld_even_rdata),
    .ld_odd_rdata  (ld_odd_rdata)
  );

  tre_release u_release (
    .clk            (clk),
    .rst_n_port     (rst_n_port),
    .desc_valid     (desc_valid),
    .desc_session   (desc_session),
    .desc_rp        (desc_rp),
    .desc_len       (desc_len),
    .desc_positions (desc_positions),
    .desc_listed    (desc_listed),
    .desc_ready     (desc_ready),
    .chunk_valid    (chunk_valid),
    .chunk_first    (chunk_first),
    .chunk_second   (chunk_second),
    .chunk_ready    (chunk_ready),
    .end_valid      (end_valid),
    .end_len        (end_len),
    .end_walk       (end_walk),
    .end_ready      (end_ready),
    .progress       (progress),
    .wr_even_valid  (wr_even_valid),
    .wr_even_chunk  (wr_even_chunk),
    .wr_even_data   (wr_even_data),
    .wr_odd_valid   (wr_odd_valid),
    .wr_odd_chunk   (wr_odd_chunk),
    .wr_odd_data    (wr_odd_data),
    .ld_even_valid  (ld_even_valid),
    .ld_even_chunk  (ld_even_chunk),
    .ld_odd_valid   (ld_odd_valid),
    .ld_odd_chunk   (ld_odd_chunk),
    .bank_busy      (bank_busy),
    .ld_even_rdata  (ld_even_rdata),
    .ld_odd_rdata   (ld_odd_rdata),
    .ll_valid       (ll_valid),
    .ll_chunk       (ll_chunk),
    .ll_count       (ll_count),
    .ll_hold        (ll_hold),
    .ll_rvalid      (ll_rvalid),
    .ll_next        (ll_next),
    .free0_valid    (free0_valid),
    .free0_chunk    (free0_chunk),
    .free1_valid    (free1_valid),
    .free1_chunk    (free1_chunk),
    .free_ready     (free_ready),
    .egr_tvalid     (egr_tvalid),
    .egr_tready     (egr_tready),
    .egr_tdata      (egr_tdata),
    .egr_tkeep      (egr_tkeep),
    .egr_tlast      (egr_tlast),
    .egr_session    (egr_session),
    .egr_seq        (egr_seq),
    .tx_bytes       (tx_bytes)
  );

  tre_csr u_csr (
    .clk               (clk),
    .axil_clk          (axil_clk),
    .rst_n_port        (rst_n_port),
    .axil_rst          (axil_rst),
    .scan_en           (scan_en),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_awaddr       (axil_awaddr),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_bresp        (axil_bresp),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_araddr       (axil_araddr),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .limit_class       (limit_class),
    .default_class     (default_class),
    .default_policy    (default_policy),
    .reserve           (reserve),
    .cmd_valid         (cmd_valid),
    .cmd_session       (cmd_session),
    .cmd_op            (cmd_op),
    .cmd_class         (cmd_class),
    .cmd_policy        (cmd_policy),
    .cmd_done          (cmd_done),
    .cmd_context       (cmd_context),
    .init_done         (init_done),
    .free_chunks       (free_chunks),
    .seg_start         (seg_start),
    .seg_short         (seg_short),
    .beat_discard      (beat_discard),
    .rx_valid          (rx_valid),
    .rx_bytes          (rx_bytes),
    .tx_bytes          (tx_bytes),
    .trim_below_valid  (trim_below_valid),
    .trim_below_bytes  (trim_below_bytes),
    .trim_window_valid (trim_window_valid),
    .trim_window_bytes (trim_window_bytes),
    .limit_drop_valid  (limit_drop_valid),
    .limit_drop_bytes  (limit_drop_bytes),
    .closed_drop_valid (closed_drop_valid),
    .closed_drop_bytes (closed_drop_bytes),
    .conflict_bytes    (conflict_bytes),
    .reclaim_valid     (reclaim_valid),
    .reclaim_bytes     (reclaim_bytes)
  );

endmodule
