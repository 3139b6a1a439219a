// Chunk reserve check

module chunk_reserve_check
  import tre_pkg::*;
(
  input logic        clk,

  // Loop of some lane in cycle 1, deciding in the next cycle
  input logic        cycle1_valid,
  input logic        cycle1_out_order,
  input logic [5:0]  cycle1_positions,
  input logic        limits_ok,

  // Takes, frees, reclaims and returns, with the data that each chunk is taken for or freed from
  input logic        head_take,
  input logic        alloc_take,
  input logic        alloc_reserved,
  input logic [1:0]  free_count,
  input logic [1:0]  free_in_order,
  input logic [5:0]  reclaim_positions,
  input logic [5:0]  return_positions,
  input logic        return_head
);
  function automatic logic signed [13:0] N(input logic [10:0] value);
    N = 14'(value);
  endfunction

  // Start from reset with any reserve in the range that the register allows, held for the run
  // The reserve register has no initial value, so each run starts from its own.
  logic        settled;
  logic [10:0] reserve;

  initial begin
    settled = 1'b0;
  end

  always_ff @(posedge clk) begin
    settled <= 1'b1;
    reserve <= reserve;
  end

  always_comb begin
    assume (reserve >= 11'd33 && reserve <= 11'd1024);
  end

  // Chunk manager count, as tre_chunk_mgr keeps it
  logic               head_take_hold;
  logic               alloc_take_hold;
  logic               alloc_reserved_hold;
  logic [1:0]         free_hold;
  logic [5:0]         reclaim_hold;
  logic [5:0]         return_hold;
  logic               reserve_add_valid;
  logic [5:0]         reserve_add;
  logic signed [12:0] avail_count;
  logic [10:0]        avail_chunks;
  logic signed [12:0] count_step;
  logic signed [12:0] avail_next;

  initial begin
    head_take_hold = 1'b0;
    alloc_take_hold = 1'b0;
    alloc_reserved_hold = 1'b0;
    free_hold = 2'd0;
    reclaim_hold = 6'd0;
    return_hold = 6'd0;
    reserve_add_valid = 1'b0;
    reserve_add = 6'd0;
    avail_count = 13'sd1024;
    avail_chunks = 11'd1024;
  end

  assign count_step = 13'(free_hold) + 13'(reclaim_hold) - 13'(head_take_hold) - 13'(alloc_take_hold)
                      + 13'(alloc_reserved_hold) + 13'(return_hold);
  assign avail_next = avail_count + count_step - 13'(reserve_add_valid ? reserve_add : 6'd0);

  always_ff @(posedge clk) begin
    avail_count <= avail_next;
    avail_chunks <= avail_next[12] ? 11'd0 : avail_next[10:0];
  end

  // Lane copy and check, as tre_lane keeps them
  logic [13:0] reserve_neg;
  logic [13:6] reserve_neg_less;
  logic [13:6] reserve_neg_least;
  logic [13:0] room_next;
  logic [13:0] room_next_less;
  logic [13:0] room_next_least;
  logic [13:0] avail_room;
  logic [13:6] avail_room_less;
  logic [13:6] avail_room_least;
  logic [5:0]  reserve_earlier;
  logic [21:0] room_after;
  logic        p2_valid;
  logic        p2_out_order;
  logic        p2_limits_ok;
  logic [5:0]  p2_positions;
  logic [13:0] p2_chunk_room;
  logic [13:6] p2_chunk_room_less;
  logic        chunk_ok;
  logic        accept_out_order;
  logic        decide_in_order;

  initial begin
    p2_valid = 1'b0;
  end

  assign reserve_neg = 14'd0 - 14'(reserve);
  assign reserve_neg_less = 8'd0 - 8'(reserve[10:6]) - 8'(reserve[5:0] != 6'd0) - 8'd1;
  assign reserve_neg_least = 8'd0 - 8'(reserve[10:6]) - 8'(reserve[5:0] != 6'd0) - 8'd2;
  assign room_next = 14'(avail_chunks) - 14'(reserve_add) + reserve_neg;
  assign room_next_less = 14'(avail_chunks) - 14'(reserve_add) + {reserve_neg_less, reserve_neg[5:0]};
  assign room_next_least = 14'(avail_chunks) - 14'(reserve_add) + {reserve_neg_least, reserve_neg[5:0]};
  assign room_after = chunk_room_after(avail_room, avail_room_less, avail_room_least, cycle1_positions);

  always_ff @(posedge clk) begin
    avail_room <= room_next;
    avail_room_less <= room_next_less[13:6];
    avail_room_least <= room_next_least[13:6];
    reserve_earlier <= reserve_add;
    p2_valid <= cycle1_valid;
    p2_out_order <= cycle1_out_order;
    p2_limits_ok <= limits_ok;
    p2_positions <= cycle1_positions;
    p2_chunk_room <= room_after[13:0];
    p2_chunk_room_less <= room_after[21:14];
  end

  // Decide in cycle 2, and count the reservation in the cycle after
`ifdef NO_EARLIER
  assign chunk_ok = chunk_fits(p2_chunk_room, p2_chunk_room_less, 6'd0, reserve_add);
`else
  assign chunk_ok = chunk_fits(p2_chunk_room, p2_chunk_room_less, reserve_earlier, reserve_add);
`endif
  assign accept_out_order = p2_valid && p2_out_order && p2_limits_ok && chunk_ok;
  assign decide_in_order = p2_valid && !p2_out_order;

  always_ff @(posedge clk) begin
    head_take_hold <= head_take;
    alloc_take_hold <= alloc_take;
    alloc_reserved_hold <= alloc_take && alloc_reserved;
    free_hold <= free_count;
    reclaim_hold <= reclaim_positions;
    return_hold <= return_positions;
    reserve_add_valid <= accept_out_order;
    reserve_add <= accept_out_order ? p2_positions : 6'd0;
  end

  // Keep the events to what the block can do
  // A head is taken only by a decision, an allocation is made either against a reservation or for
  // in-order data, and a return gives back a head's share only with the rest of its reservation. The
  // copy holds no reset, so no loop reads it before it has settled, as after a reset the lanes first
  // clear their rows.
  always_comb begin
    assume (settled || !cycle1_valid);
    assume (cycle1_positions != 6'd0);
    assume (!head_take || accept_out_order || decide_in_order);
    assume (free_in_order <= free_count);
    assume (!return_head || return_positions != 6'd0);
  end

  // Chunks held for in-order data and out-of-order heads whose share of the reservation has not returned
  // The count of the chunk manager (avail_next) is the free chunks less the reservations. Every other
  // chunk is held for data or promised to out-of-order segments, so the chunks held or promised for
  // out-of-order data, apart from head shares counted twice, are 1,024 less the free count, less the
  // reservations, less the held chunks below.
  logic signed [13:0] held;
  logic signed [13:0] gain_step;
  logic signed [13:0] gain_now;

  initial begin
    held = 14'sd0;
    gain_step = 14'sd0;
  end

  assign gain_now = N(head_take) + N(alloc_take && !alloc_reserved) - N(free_in_order) - N(return_head);

  always_ff @(posedge clk) begin
    gain_step <= gain_now;
    held <= held + gain_step;
  end

  // No more is freed from in-order data, or returned of head shares, than was taken for them
  always_comb begin
    assume (held + gain_step + gain_now >= 14'sd0);
    assert (held + gain_step >= 14'sd0);
  end

  // Margin: the count of the chunk manager, which is the free chunks less the reservations, plus the held
  // chunks above, for the same cycles of events
  logic signed [13:0] margin;

  assign margin = 14'(avail_next) + held + gain_step;

  always_comb begin
    assume (avail_next <= 13'sd1024 && held <= 14'sd2048);
  end

  // Out-of-order data and its reservations never take more than the chunks less the reserve, so at least the
  // reserve, and never fewer than 33 chunks, stays for in-order bytes
  always_comb begin
    assert (margin >= N(reserve));
    assert (margin >= 14'sd33);
  end
endmodule
