// Ingress framing and beat delay line
module tre_ingress #(
  parameter int DEPTH = 8
) (
  input  logic              clk,
  input  logic              rst_n_port,
  input  logic              scan_en,
  input  logic              init_done,

  input  logic              ing_tvalid,
  output logic              ing_tready,
  input  logic [255:0]      ing_tdata,
  input  logic              ing_tlast,
  input  logic              ing_hdr_valid,
  input  logic [9:0]        ing_hdr_session,
  input  logic [31:0]       ing_hdr_seq,
  input  logic [11:0]       ing_hdr_len,
  input  logic              ing_hdr_open,
  input  logic              ing_hdr_close,

  output logic              hdr_valid,
  output tre_pkg::header_t  hdr,
  input  logic              hdr_ready,

  output logic              word_valid,
  input  logic              word_ready,
  output logic [255:0]      word_data0,
  output logic [31:0]       word_mask0,
  output logic              word_two,
  output logic [255:0]      word_data1,
  output logic [31:0]       word_mask1,
  output logic              word_last,
  output logic              word_short,

  output logic              seg_start,
  output logic              seg_short,
  output logic              beat_discard,
  output logic              rx_valid,
  output logic [11:0]       rx_bytes
);

  // Own copy of the core reset
  logic core_rst;

  always_ff @(posedge clk) begin
    core_rst <= !rst_n_port;
  end

  typedef struct packed {
    logic [255:0] data;
    logic         last;
    logic         head;
    logic [9:0]   session;
    logic [31:0]  seq;
    logic [11:0]  len;
    logic         open;
    logic         close;
  } beat_t;

  // Delay line entry, a rotated beat with its mask bounds
  typedef struct packed {
    logic [255:0] data;
    logic [4:0]   shift;
    logic         first;
    logic [5:0]   high;
    logic [4:0]   tail;
    logic         last;
    logic         truncated;
  } entry_t;

  localparam int PTR = $clog2(DEPTH);

  beat_t port_beat;
  logic  port_valid;
  beat_t skid_beat;
  logic  skid_valid;
  logic  skid_load;
  logic  skid_gclk;
  logic  port_leaves;
  logic  port_valid_next;
  logic  skid_valid_next;
  beat_t in_beat;
  logic  in_valid;
  logic  in_take;

  // Register the port
  always_ff @(posedge clk) begin
    if (ing_tready) begin
      port_beat.data <= ing_tdata;
      port_beat.last <= ing_tlast;
      port_beat.head <= ing_hdr_valid;
      port_beat.session <= ing_hdr_session;
      port_beat.seq <= ing_hdr_seq;
      port_beat.len <= ing_hdr_len;
      port_beat.open <= ing_hdr_open;
      port_beat.close <= ing_hdr_close;
    end
  end

  // Move the port beat aside when it is not taken, or when the skid entry drains
  assign in_valid = skid_valid | port_valid;
  assign in_beat = skid_valid ? skid_beat : port_beat;
  assign port_leaves = port_valid & (!skid_valid | in_take);
  assign skid_load = port_valid & (skid_valid == in_take);

  always_comb begin
    if (ing_tready) begin
      port_valid_next = ing_tvalid;
    end else begin
      port_valid_next = port_valid & !port_leaves;
    end
  end

  always_comb begin
    if (skid_valid) begin
      skid_valid_next = !in_take | port_valid;
    end else begin
      skid_valid_next = port_valid & !in_take;
    end
  end

  tre_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gclk        (skid_gclk)
  );

  always_ff @(posedge skid_gclk) begin
    skid_beat <= port_beat;
  end

  // Drive ready from a register, low through reset and initialization
  always_ff @(posedge clk) begin
    if (core_rst) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      ing_tready <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      skid_valid <= skid_valid_next;
      ing_tready <= init_done & !(port_valid_next & skid_valid_next);
    end
  end

  logic        seg_active;
  logic [11:0] seg_remain;
  logic [4:0]  seg_shift;
  logic [9:0]  seg_session;
  logic        error_pending;
  logic [9:0]  error_session;

  logic        fifo_space;
  logic        queue_space;
  logic [11:0] length;
  logic [4:0]  cur_shift;
  logic [11:0] cur_remain;
  logic        full_beat;
  logic        expect_last;
  logic [5:0]  shift_sum;
  logic        closing;
  logic        starting;
  logic        continuing;
  logic        discarding;
  logic        take_start;
  logic        take_beat;
  logic        item_last;
  logic        item_short;
  logic        fifo_push;
  entry_t      push_entry;

  // Classify the beat
  assign closing = in_valid & in_beat.head & seg_active;
  assign starting = in_valid & in_beat.head & !seg_active;
  assign continuing = in_valid & !in_beat.head & seg_active;
  assign discarding = in_valid & !in_beat.head & !seg_active;

  assign take_start = starting & fifo_space & queue_space & !error_pending;
  assign take_beat = take_start | (continuing & fifo_space);
  assign in_take = take_beat | discarding;
  assign fifo_push = take_beat | (closing & fifo_space);

  // Clamp the length and pick this beat's shift and remaining bytes
  assign length = (in_beat.len[11] & |in_beat.len[10:0]) ? 12'd2048 : in_beat.len;
  assign cur_shift = seg_active ? seg_shift : in_beat.seq[4:0];
  assign cur_remain = seg_active ? seg_remain : length;
  assign full_beat = |cur_remain[11:5];
  assign expect_last = !(|cur_remain[11:6] | (cur_remain[5] & |cur_remain[4:0]));
  assign shift_sum = {1'b0, cur_shift} + {1'b0, cur_remain[4:0]};

  assign item_last = expect_last | in_beat.last;
  assign item_short = in_beat.last & !expect_last;

  // Rotate the beat to its stream offset
  logic [255:0] rotate [6];

  assign rotate[0] = in_beat.data;

  for (genvar k = 0; k < 5; k++) begin : g_rotate
    localparam int BITS = 8 << k;
    assign rotate[k+1] = cur_shift[k] ? {rotate[k][255-BITS:0], rotate[k][255:256-BITS]} : rotate[k];
  end

  // Build the entry. A closing entry ends a segment cut short by a new header and
  // carries only the upper bytes of its last beat, which the item register still holds.
  always_comb begin
    push_entry.data = rotate[5];
    push_entry.shift = cur_shift;
    if (closing) begin
      push_entry.first = 1'b0;
      push_entry.high = {1'b0, cur_shift};
      push_entry.tail = 5'd0;
      push_entry.last = 1'b1;
      push_entry.truncated = 1'b1;
    end else begin
      push_entry.first = in_beat.head;
      if (full_beat | shift_sum[5]) begin
        push_entry.high = 6'd32;
      end else begin
        push_entry.high = shift_sum;
      end
      if (!item_last) begin
        push_entry.tail = 5'd0;
      end else if (full_beat) begin
        push_entry.tail = cur_shift;
      end else if (shift_sum[5]) begin
        push_entry.tail = shift_sum[4:0];
      end else begin
        push_entry.tail = 5'd0;
      end
      push_entry.last = item_last;
      push_entry.truncated = item_short;
    end
  end

  // Advance the framing state
  always_ff @(posedge clk) begin
    if (core_rst) begin
      seg_active <= 1'b0;
    end else if (closing & fifo_space) begin
      seg_active <= 1'b0;
    end else if (take_beat) begin
      seg_active <= !item_last;
    end
  end

  always_ff @(posedge clk) begin
    if (take_beat) begin
      seg_remain <= cur_remain - 12'd32;
    end
    if (take_start) begin
      seg_shift <= in_beat.seq[4:0];
      seg_session <= in_beat.session;
    end
  end

  // Queue an error close once a segment is known to be short. Header beats wait
  // while one is pending, so it always enters the queue ahead of the next header.
  logic error_found;
  logic error_push;

  assign error_found = (closing & fifo_space) | (take_beat & item_short);
  assign error_push = error_pending & queue_space;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      error_pending <= 1'b0;
    end else if (error_found) begin
      error_pending <= 1'b1;
    end else if (error_push) begin
      error_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (error_found) begin
      error_session <= take_start ? in_beat.session : seg_session;
    end
  end

  // Keep the header queue with its head in entry 0
  tre_pkg::header_t queue [4];
  logic [3:0]       queue_valid;
  logic [3:0]       queue_valid_next;
  tre_pkg::header_t queue_in;
  logic             queue_push;
  logic             queue_pop;

  assign queue_space = !queue_valid[3];
  assign queue_push = take_start | error_push;
  assign queue_pop = queue_valid[0] & hdr_ready;
  assign hdr_valid = queue_valid[0];
  assign hdr = queue[0];

  always_comb begin
    if (error_pending) begin
      queue_in.session = error_session;
      queue_in.seq = 32'd0;
      queue_in.len = 12'd0;
      queue_in.open = 1'b0;
      queue_in.close = 1'b0;
      queue_in.error_close = 1'b1;
    end else begin
      queue_in.session = in_beat.session;
      queue_in.seq = in_beat.seq;
      queue_in.len = length;
      queue_in.open = in_beat.open;
      queue_in.close = in_beat.close;
      queue_in.error_close = 1'b0;
    end
  end

  always_comb begin
    queue_valid_next = queue_valid;
    if (queue_pop) begin
      queue_valid_next = {1'b0, queue_valid[3:1]};
    end
    if (queue_push) begin
      queue_valid_next = {queue_valid_next[2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      queue_valid <= 4'd0;
    end else begin
      queue_valid <= queue_valid_next;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_queue
    logic             below;
    logic             above;
    tre_pkg::header_t upper;

    if (i == 0) begin : g_bottom
      assign below = 1'b1;
    end else begin : g_upper
      assign below = queue_valid[i-1];
    end

    if (i == 3) begin : g_top
      assign above = 1'b0;
      assign upper = queue_in;
    end else begin : g_lower
      assign above = queue_valid[i+1];
      assign upper = queue[i+1];
    end

    always_ff @(posedge clk) begin
      if (queue_pop) begin
        if (above) begin
          queue[i] <= upper;
        end else if (queue_push & queue_valid[i]) begin
          queue[i] <= queue_in;
        end
      end else if (queue_push & below & !queue_valid[i]) begin
        queue[i] <= queue_in;
      end
    end
  end

  // Hold the items in the beat delay line
  entry_t           line [DEPTH];
  logic [PTR-1:0]   write_ptr;
  logic [PTR-1:0]   read_ptr;
  logic [PTR:0]     fill;
  logic             fifo_pop;
  entry_t           line_head;

  assign fifo_space = fill != (PTR+1)'(DEPTH);
  assign line_head = line[read_ptr];

  for (genvar i = 0; i < DEPTH; i++) begin : g_line
    logic   gclk;
    entry_t stored;

    tre_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_push & (write_ptr == i[PTR-1:0])),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      stored <= push_entry;
    end

    assign line[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
    end else begin
      if (fifo_push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (fifo_pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      fill <= fill + {{PTR{1'b0}}, fifo_push} - {{PTR{1'b0}}, fifo_pop};
    end
  end

  // Merge the carry bytes and register the item
  logic        item_load;
  logic        item_gclk;
  logic [31:0] below_shift;
  logic [31:0] below_high;
  logic [31:0] below_tail;
  logic [255:0] merged;

  assign fifo_pop = (fill != '0) & (!word_valid | word_ready);
  assign item_load = fifo_pop;

  for (genvar p = 0; p < 32; p++) begin : g_merge
    assign below_shift[p] = p < line_head.shift;
    assign below_high[p] = p < line_head.high;
    assign below_tail[p] = p < line_head.tail;
    assign merged[8*p +: 8] = below_shift[p] ? word_data1[8*p +: 8] : line_head.data[8*p +: 8];
  end

  tre_clock_gate u_item_gate (
    .clk         (clk),
    .enable      (item_load),
    .test_enable (scan_en),
    .gclk        (item_gclk)
  );

  always_ff @(posedge item_gclk) begin
    word_data0 <= merged;
    word_data1 <= line_head.data;
    word_mask0 <= below_high & ~(line_head.first ? below_shift : 32'd0);
    word_mask1 <= below_tail;
    word_two <= line_head.tail != 5'd0;
    word_last <= line_head.last;
    word_short <= line_head.truncated;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      word_valid <= 1'b0;
    end else if (fill != '0) begin
      word_valid <= 1'b1;
    end else if (word_ready) begin
      word_valid <= 1'b0;
    end
  end

  // Report counter increments
  always_ff @(posedge clk) begin
    if (core_rst) begin
      seg_start <= 1'b0;
      seg_short <= 1'b0;
      beat_discard <= 1'b0;
      rx_valid <= 1'b0;
    end else begin
      seg_start <= take_start;
      seg_short <= error_found;
      beat_discard <= discarding;
      rx_valid <= take_start;
    end
  end

  always_ff @(posedge clk) begin
    if (take_start) begin
      rx_bytes <= length;
    end
  end

endmodule
