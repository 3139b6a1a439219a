// Control and status registers
module tre_csr (
  input  logic                         clk,
  input  logic                         axil_clk,
  input  logic                         rst_n_port,
  input  logic                         axil_rst,
  input  logic                         scan_en,

  input  logic                         axil_awvalid,
  output logic                         axil_awready,
  input  logic [11:0]                  axil_awaddr,
  input  logic                         axil_wvalid,
  output logic                         axil_wready,
  input  logic [31:0]                  axil_wdata,
  input  logic [3:0]                   axil_wstrb,
  output logic                         axil_bvalid,
  input  logic                         axil_bready,
  output logic [1:0]                   axil_bresp,
  input  logic                         axil_arvalid,
  output logic                         axil_arready,
  input  logic [11:0]                  axil_araddr,
  output logic                         axil_rvalid,
  input  logic                         axil_rready,
  output logic [31:0]                  axil_rdata,
  output logic [1:0]                   axil_rresp,

  output tre_pkg::limit_class_t [3:0]  limit_class,
  output logic [1:0]                   default_class,
  output logic                         default_policy,
  output logic [10:0]                  reserve,

  output logic                         cmd_valid,
  output logic [9:0]                   cmd_session,
  output logic [1:0]                   cmd_op,
  output logic [1:0]                   cmd_class,
  output logic                         cmd_policy,
  input  logic                         cmd_done,
  input  tre_pkg::context_t            cmd_context,

  input  logic                         init_done,
  input  logic [10:0]                  free_chunks,

  input  logic                         seg_start,
  input  logic                         seg_short,
  input  logic                         beat_discard,
  input  logic                         rx_valid,
  input  logic [11:0]                  rx_bytes,
  input  logic [5:0]                   tx_bytes,
  input  logic                         trim_below_valid,
  input  logic [11:0]                  trim_below_bytes,
  input  logic                         trim_window_valid,
  input  logic [11:0]                  trim_window_bytes,
  input  logic                         limit_drop_valid,
  input  logic [11:0]                  limit_drop_bytes,
  input  logic                         closed_drop_valid,
  input  logic [11:0]                  closed_drop_bytes,
  input  logic [6:0]                   conflict_bytes,
  input  logic                         reclaim_valid,
  input  logic [11:0]                  reclaim_bytes
);

  // Own copy of the core reset
  logic core_rst;

  always_ff @(posedge clk) begin
    core_rst <= !rst_n_port;
  end

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Both clocks are synchronous, so the crossing is a four-phase handshake on timed
  // paths. Every level is held until the other side has answered, which an
  // axil_clk edge cannot miss.
  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic        acknowledge;
  logic        core_busy;
  logic        response_error;
  logic [31:0] response_data;

  logic        aw_pending;
  logic        w_pending;
  logic        ar_pending;
  logic [11:0] aw_addr;
  logic [27:0] w_data;
  logic        w_full;
  logic [11:0] ar_addr;
  logic        doomed;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic write_ready;
  logic idle;
  logic cancel;
  logic start;
  logic start_write;
  logic start_read;
  logic direct;
  logic finish;
  logic aw_pending_next;
  logic w_pending_next;
  logic ar_pending_next;
  logic request_next;
  logic bvalid_next;
  logic rvalid_next;
  logic idle_next;
  logic accept;

  // Track the AXI4-Lite transaction
  assign aw_take = axil_awvalid & axil_awready;
  assign w_take = axil_wvalid & axil_wready;
  assign ar_take = axil_arvalid & axil_arready;

  // Start one transaction at a time, a complete write before a read. A transaction
  // that a core reset caught is answered here with SLVERR, even when its data
  // channel arrives after the reset.
  assign write_ready = aw_pending & w_pending;
  assign idle = !request & !axil_bvalid & !axil_rvalid;
  assign cancel = doomed | core_rst;
  assign start = idle & (write_ready | ar_pending) & (cancel | !core_busy);
  assign start_write = start & write_ready;
  assign start_read = start & !write_ready;
  assign direct = start & cancel;
  assign finish = request & (core_rst | acknowledge);

  assign aw_pending_next = (aw_pending & !start_write) | aw_take;
  assign w_pending_next = (w_pending & !start_write) | w_take;
  assign ar_pending_next = (ar_pending & !start_read) | ar_take;
  assign request_next = (request & !finish) | (start & !cancel);
  assign bvalid_next = (axil_bvalid & !axil_bready) | (direct & start_write) | (finish & request_write);
  assign rvalid_next = (axil_rvalid & !axil_rready) | (direct & start_read) | (finish & !request_write);

  // Accept nothing while the core is in reset, initializing or still busy. After an
  // AXI4-Lite reset alone this waits for a command that was in flight.
  assign accept = !core_rst & init_done & !core_busy;
  assign idle_next = !request_next & !bvalid_next & !rvalid_next;

  assign request_addr = request_write ? aw_addr : ar_addr;

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      aw_pending <= 1'b0;
      w_pending <= 1'b0;
      ar_pending <= 1'b0;
      request <= 1'b0;
      doomed <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_rvalid <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_arready <= 1'b0;
    end else begin
      aw_pending <= aw_pending_next;
      w_pending <= w_pending_next;
      ar_pending <= ar_pending_next;
      request <= request_next;
      doomed <= (doomed | core_rst) & (aw_pending_next | w_pending_next | ar_pending_next | request_next);
      axil_bvalid <= bvalid_next;
      axil_rvalid <= rvalid_next;
      axil_awready <= accept & idle_next & !aw_pending_next & !ar_pending_next;
      axil_wready <= accept & idle_next & !w_pending_next & !ar_pending_next;
      axil_arready <= accept & idle_next & !aw_pending_next & !w_pending_next & !ar_pending_next;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (start) begin
      request_write <= write_ready;
    end
  end

  // Hold the port registers once their channel is accepted
  always_ff @(posedge axil_clk) begin
    if (axil_awready) begin
      aw_addr <= axil_awaddr;
    end
    if (axil_wready) begin
      w_data <= axil_wdata[27:0];
      w_full <= &axil_wstrb;
    end
    if (axil_arready) begin
      ar_addr <= axil_araddr;
    end
  end

  // Return the response, an error when a core reset caught the transaction
  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      axil_bresp <= OKAY;
      axil_rresp <= OKAY;
      axil_rdata <= 32'd0;
    end else begin
      if (direct & start_write) begin
        axil_bresp <= SLVERR;
      end else if (finish & request_write) begin
        axil_bresp <= (core_rst | response_error) ? SLVERR : OKAY;
      end
      if (direct & start_read) begin
        axil_rresp <= SLVERR;
        axil_rdata <= 32'd0;
      end else if (finish & !request_write) begin
        axil_rresp <= (core_rst | response_error) ? SLVERR : OKAY;
        axil_rdata <= core_rst ? 32'd0 : response_data;
      end
    end
  end

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_COMMAND,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic        response_load;
  logic        capture;
  logic        capture_gclk;
  logic        access;
  logic        access_write;
  logic [11:0] access_addr;
  logic [27:0] access_data;
  logic        access_full;
  logic [9:0]  index;
  logic        aligned;
  logic        command_write;
  logic        command_start;
  logic        command_end;

  // Serve the request in the core clock domain
  assign capture = (core_state == CORE_IDLE) & request;
  assign access = core_state == CORE_ACCESS;
  assign acknowledge = (core_state == CORE_ACK) & !response_load;
  assign core_busy = core_state != CORE_IDLE;

  // Capture the request
  tre_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (capture_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    access_write <= request_write;
    access_addr <= request_addr;
    access_data <= w_data;
    access_full <= w_full;
  end

  assign index = access_addr[11:2];
  assign aligned = access_addr[1:0] == 2'd0;
  assign command_write = access_write & access_full & aligned & (index == 10'd8);
  assign command_start = access & command_write & (access_data[13:12] != 2'd0) & (access_data[13:12] != 2'd3);
  assign command_end = cmd_valid & cmd_done;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_state <= CORE_IDLE;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request) begin
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          core_state <= command_start ? CORE_COMMAND : CORE_ACK;
        end
        CORE_COMMAND: begin
          if (command_end) begin
            core_state <= CORE_ACK;
          end
        end
        default: begin
          if (!request) begin
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Decode the register writes
  logic write_ok;
  logic write_defaults;
  logic write_reserve;
  logic write_command;
  logic [3:0] write_class;

  always_comb begin
    write_ok = access_full & aligned;
    case (index)
      10'd2, 10'd3, 10'd4, 10'd5, 10'd6, 10'd7: begin
      end
      10'd8: begin
        write_ok = write_ok & (access_data[13:12] != 2'd0) & (access_data[13:12] != 2'd3);
      end
      default: begin
        write_ok = 1'b0;
      end
    endcase
  end

  assign write_defaults = access & access_write & write_ok & (index == 10'd2);
  assign write_reserve = access & access_write & write_ok & (index == 10'd3);
  assign write_command = command_start;

  for (genvar c = 0; c < 4; c++) begin : g_class_write
    assign write_class[c] = access & access_write & write_ok & (index == 10'(4 + c));
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      default_class <= 2'd0;
      default_policy <= 1'b0;
    end else if (write_defaults) begin
      default_class <= access_data[1:0];
      default_policy <= access_data[4];
    end
  end

  // Clamp the reserve to 33..1024
  logic reserve_gclk;

  tre_clock_gate u_reserve_gate (
    .clk         (clk),
    .enable      (write_reserve | core_rst),
    .test_enable (scan_en),
    .gclk        (reserve_gclk)
  );

  always_ff @(posedge reserve_gclk) begin
    if (core_rst) begin
      reserve <= 11'd64;
    end else if (access_data[10:0] < 11'd33) begin
      reserve <= 11'd33;
    end else if (access_data[10:0] > 11'd1024) begin
      reserve <= 11'd1024;
    end else begin
      reserve <= access_data[10:0];
    end
  end

  // Clamp each class field to its range
  tre_pkg::limit_class_t class_in;

  always_comb begin
    class_in.window = access_data[11:0];
    class_in.byte_limit = access_data[23:12];
    class_in.interval_limit = access_data[27:24];
    if (access_data[11:0] == 12'd0) begin
      class_in.window = 12'd1;
    end else if (access_data[11:0] > 12'd2048) begin
      class_in.window = 12'd2048;
    end
    if (access_data[23:12] > 12'd2048) begin
      class_in.byte_limit = 12'd2048;
    end
    if (access_data[27:24] == 4'd0) begin
      class_in.interval_limit = 4'd1;
    end else if (access_data[27:24] > 4'd8) begin
      class_in.interval_limit = 4'd8;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_class
    logic                  gclk;
    tre_pkg::limit_class_t stored;

    tre_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_class[c] | core_rst),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (core_rst) begin
        stored <= {12'd2048, 12'd2048, 4'd8};
      end else begin
        stored <= class_in;
      end
    end

    assign limit_class[c] = stored;
  end

  // Hold the session command
  logic command_gclk;

  tre_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (write_command | core_rst),
    .test_enable (scan_en),
    .gclk        (command_gclk)
  );

  always_ff @(posedge command_gclk) begin
    if (core_rst) begin
      cmd_session <= 10'd0;
      cmd_op <= 2'd0;
      cmd_class <= 2'd0;
      cmd_policy <= 1'b0;
    end else begin
      cmd_session <= access_data[9:0];
      cmd_op <= access_data[13:12];
      cmd_class <= access_data[17:16];
      cmd_policy <= access_data[20];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cmd_valid <= 1'b0;
    end else if (command_start) begin
      cmd_valid <= 1'b1;
    end else if (cmd_done) begin
      cmd_valid <= 1'b0;
    end
  end

  // Keep the context of the last read command
  tre_pkg::context_t context_q;
  logic              context_gclk;

  tre_clock_gate u_context_gate (
    .clk         (clk),
    .enable      ((command_end & (cmd_op == 2'd2)) | core_rst),
    .test_enable (scan_en),
    .gclk        (context_gclk)
  );

  always_ff @(posedge context_gclk) begin
    if (core_rst) begin
      context_q <= '0;
    end else begin
      context_q <= cmd_context;
    end
  end

  // Register the status and counter inputs
  logic [10:0] free_q;
  logic [2:0]  event_q;
  logic [7:0]  amount_valid;
  logic [11:0] amount [8];

  always_ff @(posedge clk) begin
    free_q <= free_chunks;
    amount[0] <= rx_bytes;
    amount[1] <= {6'd0, tx_bytes};
    amount[2] <= trim_below_bytes;
    amount[3] <= trim_window_bytes;
    amount[4] <= limit_drop_bytes;
    amount[5] <= closed_drop_bytes;
    amount[6] <= {5'd0, conflict_bytes};
    amount[7] <= reclaim_bytes;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      event_q <= 3'd0;
      amount_valid <= 8'd0;
    end else begin
      event_q <= {beat_discard, seg_short, seg_start};
      amount_valid[0] <= rx_valid;
      amount_valid[1] <= tx_bytes != 6'd0;
      amount_valid[2] <= trim_below_valid;
      amount_valid[3] <= trim_window_valid;
      amount_valid[4] <= limit_drop_valid;
      amount_valid[5] <= closed_drop_valid;
      amount_valid[6] <= conflict_bytes != 7'd0;
      amount_valid[7] <= reclaim_valid;
    end
  end

  // Count the events
  logic [31:0] event_count [3];

  for (genvar e = 0; e < 3; e++) begin : g_event
    logic        gclk;
    logic [31:0] count;

    tre_clock_gate u_gate (
      .clk         (clk),
      .enable      (event_q[e] | core_rst),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (core_rst) begin
        count <= 32'd0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign event_count[e] = count;
  end

  // Count the bytes, and latch the high word on a low word read
  logic [31:0] count_low [8];
  logic [31:0] count_latch [8];
  logic [7:0]  latch_load;

  for (genvar i = 0; i < 8; i++) begin : g_bytes
    logic        low_gclk;
    logic        high_gclk;
    logic        latch_gclk;
    logic [31:0] sum;
    logic        carry;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] latched;

    assign {carry, sum} = {1'b0, low} + {21'd0, amount[i]};
    assign count_low[i] = low;
    assign count_latch[i] = latched;
    assign latch_load[i] = access & !access_write & aligned & (index == 10'(68 + 2 * i));

    tre_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (amount_valid[i] | core_rst),
      .test_enable (scan_en),
      .gclk        (low_gclk)
    );

    tre_clock_gate u_high_gate (
      .clk         (clk),
      .enable      ((amount_valid[i] & carry) | core_rst),
      .test_enable (scan_en),
      .gclk        (high_gclk)
    );

    tre_clock_gate u_latch_gate (
      .clk         (clk),
      .enable      (latch_load[i] | core_rst),
      .test_enable (scan_en),
      .gclk        (latch_gclk)
    );

    always_ff @(posedge low_gclk) begin
      if (core_rst) begin
        low <= 32'd0;
      end else begin
        low <= sum;
      end
    end

    always_ff @(posedge high_gclk) begin
      if (core_rst) begin
        high <= 32'd0;
      end else begin
        high <= high + 32'd1;
      end
    end

    always_ff @(posedge latch_gclk) begin
      if (core_rst) begin
        latched <= 32'd0;
      end else begin
        latched <= high;
      end
    end
  end

  // Select the read data
  logic        read_ok;
  logic [31:0] read_data;

  always_comb begin
    read_ok = aligned;
    read_data = 32'd0;
    case (index)
      10'd0: read_data = 32'h5452_4501;
      10'd1: read_data = {5'd0, free_q, 14'd0, cmd_valid, init_done};
      10'd2: read_data = {27'd0, default_policy, 2'd0, default_class};
      10'd3: read_data = {21'd0, reserve};
      10'd4, 10'd5, 10'd6, 10'd7: read_data = {4'd0, limit_class[index[1:0]].interval_limit,
                                               limit_class[index[1:0]].byte_limit, limit_class[index[1:0]].window};
      10'd8: read_data = {11'd0, cmd_policy, 2'd0, cmd_class, 2'd0, cmd_op, 2'd0, cmd_session};
      10'd9: read_data = context_q.release_point;
      10'd10: read_data = context_q.close_point;
      10'd11: read_data = {6'd0, context_q.close_pending, context_q.open, 3'd0, context_q.policy, 2'd0,
                           context_q.limit_class, context_q.count, context_q.held};
      10'd64: read_data = event_count[0];
      10'd65: read_data = event_count[1];
      10'd66: read_data = event_count[2];
      default: read_ok = 1'b0;
    endcase
    for (int i = 0; i < 8; i++) begin
      if (index == 10'(68 + 2 * i)) begin
        read_ok = aligned;
        read_data = count_low[i];
      end
      if (index == 10'(69 + 2 * i)) begin
        read_ok = aligned;
        read_data = count_latch[i];
      end
    end
    if (!read_ok) begin
      read_data = 32'd0;
    end
  end

  // Register the read data beside its sources
  logic        result_gclk;
  logic [31:0] read_result;

  tre_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gclk        (result_gclk)
  );

  always_ff @(posedge result_gclk) begin
    read_result <= read_data;
  end

  // Hold the response for the port registers until the request drops
  // The response is loaded in the cycle after the access, and the acknowledge waits for it.
  logic response_gclk;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      response_load <= 1'b0;
    end else begin
      response_load <= access;
    end
  end

  tre_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gclk        (response_gclk)
  );

  always_ff @(posedge response_gclk) begin
    response_error <= access_write ? !write_ok : !read_ok;
    response_data <= access_write ? 32'd0 : read_result;
  end

endmodule
