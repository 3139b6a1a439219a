// Interval lane
module tre_lane
  import tre_pkg::*;
#(
  parameter int LANE = 0,
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n_port,

  input  logic                   start,
  input  header_t                hdr,
  output logic                   start_ready,
  output logic                   lane_ready,

  input  logic                   cmd_valid,
  input  logic [9:0]             cmd_session,
  input  logic [1:0]             cmd_op,
  input  logic [1:0]             cmd_class,
  input  logic                   cmd_policy,
  output logic                   cmd_done,
  output context_t               cmd_context,

  input  limit_class_t [3:0]     limit_class,
  input  logic [1:0]             default_class,
  input  logic                   default_policy,
  input  logic [10:0]            reserve,

  input  logic                   head_valid,
  input  logic [9:0]             head_chunk,
  output logic                   head_take,
  input  logic                   hold,
  output logic                   deciding,
  input  logic [10:0]            avail_chunks,
  input  logic [5:0]             reserve_inflight,
  output logic                   reserve_add_valid,
  output logic [5:0]             reserve_add,

  output logic                   decision_valid,
  output decision_t              decision,

  output logic                   trim_below_valid,
  output logic [11:0]            trim_below,
  output logic                   trim_window_valid,
  output logic [11:0]            trim_window,
  output logic                   limit_drop_valid,
  output logic [11:0]            limit_drop,
  output logic                   closed_drop_valid,
  output logic [11:0]            closed_drop,
  output logic                   reclaim_bytes_valid,
  output logic [11:0]            reclaim_bytes
);

  localparam logic [1:0] KIND_SEGMENT = 2'd0;
  localparam logic [1:0] KIND_ERROR = 2'd1;
  localparam logic [1:0] KIND_SET = 2'd2;
  localparam logic [1:0] KIND_READ = 2'd3;

  function automatic logic [7:0] row_of(input logic [9:0] session);
    row_of = 8'(session / 10'(LANES));
  endfunction

  // Unsigned x < y over 31 bits, as three narrow compares joined by equalities
  function automatic logic below31(input logic [30:0] x, input logic [30:0] y);
    logic low;
    logic middle;
    low = x[9:0] < y[9:0];
    middle = (x[20:10] < y[20:10]) || ((x[20:10] == y[20:10]) && low);
    below31 = (x[30:21] < y[30:21]) || ((x[30:21] == y[30:21]) && middle);
  endfunction

  // Sign of x - y modulo 2^32, with no carry over all 32 bits
  function automatic logic negative32(input logic [31:0] x, input logic [31:0] y);
    negative32 = x[31] ^ y[31] ^ below31(x[30:0], y[30:0]);
  endfunction

  // Unsigned x < y over 13 bits, as two narrow compares joined by an equality
  function automatic logic below13(input logic [12:0] x, input logic [12:0] y);
    below13 = (x[12:6] < y[12:6]) || ((x[12:6] == y[12:6]) && (x[5:0] < y[5:0]));
  endfunction

  // Unsigned x < y over 12 bits, as two narrow compares joined by an equality
  function automatic logic below12(input logic [11:0] x, input logic [11:0] y);
    below12 = (x[11:6] < y[11:6]) || ((x[11:6] == y[11:6]) && (x[5:0] < y[5:0]));
  endfunction

  // Sign of x + y + z + extra over 13 bits, for an extra of 0 to 2, through one carry-save step
  // The first unit of the extra goes into the empty low carry bit and the second into the carry into the top
  // bit, so a difference of three operands takes one compare and no adder.
  function automatic logic sum_negative13(input logic [12:0] x, input logic [12:0] y, input logic [12:0] z,
                                          input logic [1:0] extra);
    logic [12:0] sum;
    logic [12:0] carry;
    logic        top_carry;
    sum = x ^ y ^ z;
    carry = {(x[11:0] & y[11:0]) | (x[11:0] & z[11:0]) | (y[11:0] & z[11:0]), extra != 2'd0};
    top_carry = (extra == 2'd2) ? !below12(sum[11:0], ~carry[11:0]) : below12(~carry[11:0], sum[11:0]);
    sum_negative13 = sum[12] ^ carry[12] ^ top_carry;
  endfunction

  // Sign of the sum of a carry-save pair, from the carry into the top bit as a compare
  function automatic logic sum_negative14(input logic [13:0] x, input logic [13:0] y);
    sum_negative14 = x[13] ^ y[13] ^ below13(~y[12:0], x[12:0]);
  endfunction

  // Carry-save step: three operands in, sum and shifted carry out
  function automatic logic [27:0] csa14(input logic [13:0] x, input logic [13:0] y, input logic [13:0] z);
    logic [13:0] sum;
    logic [13:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    csa14 = {sum, carry};
  endfunction

  // Own copy of the core reset
  logic        core_rst;

  always_ff @(posedge clk) begin
    core_rst <= !rst_n_port;
  end

  // Loop control
  logic        init_busy;
  logic [7:0]  init_row;
  logic        ready_q;
  logic        stage0;
  logic        stage1;
  logic        stage2;
  logic        cmd_pending_q;
  logic [9:0]  cmd_session_q;
  logic [1:0]  cmd_op_q;
  logic [1:0]  cmd_class_q;
  logic        cmd_policy_q;
  logic        cmd_hold;
  logic        loop_free;
  logic        cmd_go;
  logic        read_go;
  logic [7:0]  read_row;
  logic        fire;
  logic        stall;
  logic        cmd_done_next;

  assign loop_free = !stage0 && !stage1 && !stage2;
  assign cmd_go = ready_q && loop_free && cmd_pending_q && !cmd_hold;
  assign start_ready = ready_q && loop_free && !(cmd_pending_q && !cmd_hold);
  assign lane_ready = ready_q;
  assign read_go = start || cmd_go;
  assign read_row = start ? row_of(hdr.session) : row_of(cmd_session_q);

  // Register commands from the control unit
  always_ff @(posedge clk) begin
    if (core_rst) begin
      cmd_pending_q <= 1'b0;
      cmd_hold <= 1'b0;
    end else begin
      cmd_pending_q <= cmd_valid;
      if (fire && cmd_done_next) begin
        cmd_hold <= 1'b1;
      end else if (!cmd_pending_q) begin
        cmd_hold <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    cmd_session_q <= cmd_session;
    cmd_op_q <= cmd_op;
    cmd_class_q <= cmd_class;
    cmd_policy_q <= cmd_policy;
  end

  // Clear every row after reset
  always_ff @(posedge clk) begin
    if (core_rst) begin
      init_busy <= 1'b1;
      init_row <= 8'd0;
      ready_q <= 1'b0;
    end else if (init_busy) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'hff) begin
        init_busy <= 1'b0;
        ready_q <= 1'b1;
      end
    end
  end

  // Stage valid flags
  always_ff @(posedge clk) begin
    if (core_rst) begin
      stage0 <= 1'b0;
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage0 <= read_go;
      stage1 <= stage0;
      if (stage1) begin
        stage2 <= 1'b1;
      end else if (fire) begin
        stage2 <= 1'b0;
      end
    end
  end

  // Register the configuration beside the lane
  // The control unit stands at the west end of the row, so its registers reach the lanes through one stage
  // that does no arithmetic.
  limit_class_t [3:0] class_stage;
  logic [1:0]   default_class_stage;
  logic         default_policy_stage;
  logic [10:0]  reserve_stage;

  always_ff @(posedge clk) begin
    class_stage <= limit_class;
    default_class_stage <= default_class;
    default_policy_stage <= default_policy;
    reserve_stage <= reserve;
  end

  // Configuration, taken from the stage only between loops
  // The stage 2 registers reload in every cycle from stage 1 state, so the configuration must hold still
  // from the start of a loop until its decision has been taken.
  logic [11:0]  cfg_window [4];
  logic [11:0]  cfg_window_m1 [4];
  logic [13:0]  cfg_byte_room [4];
  logic [3:0]   cfg_intervals [4];
  logic [1:0]   cfg_default_class;
  logic         cfg_default_policy;
  logic [13:0]  cfg_reserve_neg;
  logic [13:6]  cfg_reserve_neg_less;
  logic [13:6]  cfg_reserve_neg_least;

  always_ff @(posedge clk) begin
    if (loop_free) begin
      for (int c = 0; c < 4; c++) begin
        cfg_window[c] <= class_stage[c].window;
        cfg_window_m1[c] <= class_stage[c].window - 12'd1;
        cfg_byte_room[c] <= 14'd1 - 14'(class_stage[c].byte_limit);
        cfg_intervals[c] <= class_stage[c].interval_limit;
      end
      cfg_default_class <= default_class_stage;
      cfg_default_policy <= default_policy_stage;
      cfg_reserve_neg <= 14'd0 - 14'(reserve_stage);
      cfg_reserve_neg_less <= 8'd0 - 8'(reserve_stage[10:6]) - 8'(reserve_stage[5:0] != 6'd0) - 8'd1;
      cfg_reserve_neg_least <= 8'd0 - 8'(reserve_stage[10:6]) - 8'(reserve_stage[5:0] != 6'd0) - 8'd2;
    end
  end

  // Copy the free chunks beside the lane, less the reserve and the reservation in flight
  // The copy is one cycle old when cycle 1 reads it, so cycle 2 also takes off the reservation that was in
  // flight one cycle earlier. Frees and takes of the three cycles before a decision are not yet in it. The
  // high parts less one and less two are summed apart, from reserves that hold them, so that no decrement
  // follows the sum.
  logic [13:0]  room_next;
  logic [13:0]  room_next_less;
  logic [13:0]  room_next_least;
  logic [13:0]  avail_room;
  logic [13:6]  avail_room_less;
  logic [13:6]  avail_room_least;
  logic [5:0]   reserve_earlier;

  assign room_next = 14'(avail_chunks) - 14'(reserve_inflight) + cfg_reserve_neg;
  assign room_next_less = 14'(avail_chunks) - 14'(reserve_inflight) + {cfg_reserve_neg_less, cfg_reserve_neg[5:0]};
  assign room_next_least = 14'(avail_chunks) - 14'(reserve_inflight) + {cfg_reserve_neg_least, cfg_reserve_neg[5:0]};

  always_ff @(posedge clk) begin
    avail_room <= room_next;
    avail_room_less <= room_next_less[13:6];
    avail_room_least <= room_next_least[13:6];
    reserve_earlier <= reserve_inflight;
  end

  // Stage 0: header or command captured at the read edge
  // The ingress has already clamped the length to 2,048.
  logic [1:0]  p0_kind;
  logic [9:0]  p0_session;
  logic [31:0] p0_seq;
  logic [11:0] p0_len;
  logic        p0_open;
  logic        p0_close;
  logic [1:0]  p0_cmd_class;
  logic        p0_cmd_policy;

  always_ff @(posedge clk) begin
    if (read_go) begin
      if (start) begin
        p0_kind <= hdr.error_close ? KIND_ERROR : KIND_SEGMENT;
        p0_session <= hdr.session;
        p0_seq <= hdr.seq;
        p0_len <= hdr.len;
        p0_open <= hdr.open && !hdr.error_close;
        p0_close <= hdr.close && !hdr.error_close;
      end else begin
        p0_kind <= (cmd_op_q == 2'd2) ? KIND_READ : KIND_SET;
        p0_session <= cmd_session_q;
        p0_seq <= 32'd0;
        p0_len <= 12'd0;
        p0_open <= 1'b0;
        p0_close <= 1'b0;
      end
      p0_cmd_class <= cmd_class_q;
      p0_cmd_policy <= cmd_policy_q;
    end
  end

  // Cycle 0: header arithmetic that needs no memory data
  logic [31:0] seg_end;
  logic [12:0] last_byte;
  logic [6:0]  span_end;

  assign seg_end = p0_seq + 32'(p0_len);
  assign last_byte = p0_seq[12:0] + 13'(p0_len) - 13'd1;
  assign span_end = last_byte[12:6] - p0_seq[12:6] + 7'd1;

  // Stage 1 registers hold until the decision has been taken, so cycles 1 and 2 both read them
  // The registers that take the memory outputs sit at the macro pins, along the whole height of each macro.
  // Cycle 1 therefore reads the context fields and the class limits from free copies formed in cycle 0,
  // where the memory output leaves time to spare.
  logic [1:0]   p1_kind;
  logic [9:0]   p1_session;
  logic [31:0]  p1_seq;
  logic [11:0]  p1_len;
  logic [31:0]  p1_end;
  logic [6:0]   p1_span_end;
  logic         p1_open_beyond;
  logic         p1_open;
  logic         p1_close;
  logic [1:0]   p1_cmd_class;
  logic         p1_cmd_policy;
  context_t     p1_ctx;
  interval_t [7:0] p1_ivl;
  logic [12:0]  p1_rp_compare;
  logic [5:0]   p1_rp_position;
  logic [31:0]  p1_rp;
  logic [31:12] p1_seq_high_less;
  logic         p1_live;
  logic [3:0]   p1_count_eff;
  logic [11:0]  p1_held_eff;
  logic [7:0]   p1_valid_eff;
  logic [11:0]  p1_window;
  logic [11:0]  p1_window_m1;
  logic [11:0]  p1_window_old;
  logic [11:0]  p1_window_old_m1;
  logic [13:0]  p1_byte_room;
  logic [3:0]   p1_interval_limit;
  logic [5:0]   p1_window_span_less;

  logic [127:0] ctx_rdata;
  logic [127:0] ivl_lo_rdata;
  logic [127:0] ivl_hi_rdata;
  context_t     ctx_word;
  interval_t [7:0] ivl_word;

  assign ctx_word = context_t'(ctx_rdata[84:0]);
  assign ivl_word = {ivl_hi_rdata, ivl_lo_rdata};

  // Class of the loop after an open, and the positions from the segment to each class's window end
  // The window end position counts from the release point, whose position is added in cycle 1.
  logic [1:0]   class_read;
  logic [5:0]   window_span_less [4];

  assign class_read = p0_open ? cfg_default_class : ctx_word.limit_class;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      window_span_less[c] = cfg_window_m1[c][11:6] + 6'd1 - p0_seq[11:6];
    end
  end

  always_ff @(posedge clk) begin
    if (stage0) begin
      p1_kind <= p0_kind;
      p1_session <= p0_session;
      p1_seq <= p0_seq;
      p1_len <= p0_len;
      p1_end <= seg_end;
      p1_span_end <= span_end;
      p1_open_beyond <= p0_len > cfg_window[cfg_default_class];
      p1_open <= p0_open;
      p1_close <= p0_close;
      p1_cmd_class <= p0_cmd_class;
      p1_cmd_policy <= p0_cmd_policy;
      p1_ctx <= ctx_word;
      p1_ivl <= ivl_word;
      p1_rp_compare <= ctx_word.release_point[12:0];
      p1_rp_position <= ctx_word.release_point[5:0];
      p1_rp <= ctx_word.release_point;
      p1_seq_high_less <= p0_seq[31:12] - 20'd1;
      p1_live <= (p0_kind == KIND_SEGMENT) && (p0_open || ctx_word.open);
      p1_count_eff <= p0_open ? 4'd0 : ctx_word.count;
      p1_held_eff <= p0_open ? 12'd0 : ctx_word.held;
      for (int i = 0; i < 8; i++) begin
        p1_valid_eff[i] <= !p0_open && (4'(i) < ctx_word.count);
      end
      p1_window <= cfg_window[class_read];
      p1_window_m1 <= cfg_window_m1[class_read];
      p1_window_old <= cfg_window[ctx_word.limit_class];
      p1_window_old_m1 <= cfg_window_m1[ctx_word.limit_class];
      p1_byte_room <= cfg_byte_room[class_read];
      p1_interval_limit <= cfg_intervals[class_read];
      p1_window_span_less <= window_span_less[ctx_word.limit_class];
    end
  end

  // Cycle 1: effective context after an open
  logic         c1_segment;
  logic         c1_error;
  logic         c1_live;
  logic [31:0]  rp_old;
  logic [31:0]  rp_eff;
  logic [3:0]   count_eff;
  logic [11:0]  held_eff;
  logic [1:0]   class_eff;
  logic         policy_eff;
  logic         pend_eff;
  logic [11:0]  window;
  logic [11:0]  window_old;
  logic [11:0]  window_old_m1;
  logic [3:0]   interval_limit;
  logic [7:0]   valid_eff;
  logic [7:0]   valid_old;

  assign c1_segment = (p1_kind == KIND_SEGMENT);
  assign c1_error = (p1_kind == KIND_ERROR);
  assign c1_live = p1_live;
  assign rp_old = p1_rp;
  assign rp_eff = p1_open ? p1_seq : rp_old;
  assign count_eff = p1_count_eff;
  assign held_eff = p1_held_eff;
  assign class_eff = p1_open ? cfg_default_class : p1_ctx.limit_class;
  assign policy_eff = p1_open ? cfg_default_policy : p1_ctx.policy;
  assign pend_eff = (p1_ctx.close_pending && !p1_open) || p1_close;
  assign window = p1_window;
  assign window_old = p1_window_old;
  assign window_old_m1 = p1_window_old_m1;
  assign interval_limit = p1_interval_limit;
  assign valid_eff = p1_valid_eff;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      valid_old[i] = (4'(i) < p1_ctx.count);
    end
  end

  // Offsets of the segment from the release point
  // Only the low 13 bits are formed. The signs and the test for an offset below 4,096 come from compares
  // and equalities, because a 32-bit carry did not fit into cycle 1. Tests of an offset against a third
  // operand take the three operands at once and never wait for these adders.
  logic         a_sign;
  logic         em1_sign;
  logic         a_high_zero;
  logic [12:0]  a_rel;
  logic [12:0]  e_rel;
  logic [12:0]  em1_rel;
  logic [6:0]   seq_position_rel;

  assign a_sign = negative32(p1_seq, rp_old);
  assign em1_sign = p1_end[31] ^ rp_old[31] ^ !below31(rp_old[30:0], p1_end[30:0]);
  assign a_high_zero = (p1_seq[11:0] < rp_old[11:0]) ? (p1_seq_high_less == rp_old[31:12]) : (p1_seq[31:12] == rp_old[31:12]);
  assign a_rel = p1_seq[12:0] - p1_rp_compare;
  assign e_rel = p1_end[12:0] - p1_rp_compare;
  assign em1_rel = p1_end[12:0] + ~p1_rp_compare;
  assign seq_position_rel = p1_seq[12:6] - p1_rp_compare[12:6];

  // Trim against the release point and the window
  logic         a_neg;
  logic         a_ge_w;
  logic         e_le0;
  logic         e_gt_w;
  logic [11:0]  a_low;
  logic [11:0]  e_low;
  logic [11:0]  em1_low;
  logic         nonempty;
  logic         lo_zero;
  logic         in_order;
  logic         out_order;
  logic [11:0]  keep_lo;
  logic [11:0]  keep_hi;
  logic [11:0]  hi_m1;

  assign a_neg = !p1_open && a_sign;
  assign a_ge_w = !p1_open && !a_sign
                  && (!a_high_zero || !sum_negative13(p1_seq[12:0], ~p1_rp_compare, ~13'(window_old), 2'd2));
  assign e_le0 = p1_open ? (p1_len == 12'd0) : em1_sign;
  assign e_gt_w = p1_open ? p1_open_beyond : sum_negative13(13'(window_old), p1_rp_compare, ~p1_end[12:0], 2'd1);
  assign a_low = p1_open ? 12'd0 : a_rel[11:0];
  assign e_low = p1_open ? p1_len : e_rel[11:0];
  assign em1_low = p1_open ? (p1_len - 12'd1) : em1_rel[11:0];
  assign nonempty = c1_live && !a_ge_w && !e_le0 && (p1_len != 12'd0);
  assign lo_zero = p1_open || a_sign || (p1_seq == rp_old);
  assign in_order = nonempty && lo_zero;
  assign out_order = nonempty && !lo_zero;

  always_comb begin
    if (a_neg) begin
      keep_lo = 12'd0;
    end else if (a_ge_w) begin
      keep_lo = window;
    end else begin
      keep_lo = a_low;
    end
    if (a_ge_w) begin
      keep_hi = window;
    end else if (e_le0) begin
      keep_hi = 12'd0;
    end else if (e_gt_w) begin
      keep_hi = window;
    end else begin
      keep_hi = e_low;
    end
  end

  assign hi_m1 = e_gt_w ? p1_window_m1 : em1_low;

  // Trimmed byte counts
  logic [11:0]  below_bytes;
  logic [11:0]  window_bytes;

  always_comb begin
    if (!a_neg) begin
      below_bytes = 12'd0;
    end else if (e_le0) begin
      below_bytes = p1_len;
    end else begin
      below_bytes = 12'd0 - a_low;
    end
    if (a_ge_w) begin
      window_bytes = p1_len;
    end else if (e_gt_w && !e_le0) begin
      window_bytes = e_low - window;
    end else begin
      window_bytes = 12'd0;
    end
  end

  // Compare the kept range with every held interval
  logic [7:0]   join_mask;
  logic [7:0]   below_mask;
  logic [7:0]   above_mask;
  logic [7:0]   start_le_lo;
  logic [7:0]   last_ge_hi;
  logic [7:0]   same_position;
  logic [7:0]   first_mask;
  logic [7:0]   last_mask;
  logic [5:0]   interval_positions [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [12:0] s;
      logic [12:0] l;
      logic        cond_hi;
      logic        cond_lo;
      logic [6:0]  start_carry;
      logic [6:0]  last_carry;
      logic [5:0]  start_position;
      logic [5:0]  last_position;
      s = 13'(p1_ivl[i].start);
      l = 13'(p1_ivl[i].last);
      cond_hi = !below13(13'(window_old), s) && !sum_negative13(p1_end[12:0], ~p1_rp_compare, ~s, 2'd2);
      cond_lo = sum_negative13(p1_seq[12:0], ~p1_rp_compare, ~l, 2'd0);
      join_mask[i] = valid_eff[i] && cond_hi && cond_lo;
      below_mask[i] = valid_eff[i] && !cond_lo;
      above_mask[i] = valid_eff[i] && !cond_hi;
      start_le_lo[i] = !sum_negative13(p1_seq[12:0], ~p1_rp_compare, ~s, 2'd2);
      last_ge_hi[i] = !below13(l, 13'(window_old_m1)) || !sum_negative13(l, p1_rp_compare, ~p1_end[12:0], 2'd2);
      // Take each 64-byte position relative to that of the release point
      start_carry = 7'(p1_rp_position) + 7'(p1_ivl[i].start[5:0]);
      last_carry = 7'(p1_rp_position) + 7'(p1_ivl[i].last[5:0]);
      start_position = 6'(p1_ivl[i].start[10:6]) + 6'(start_carry[6]);
      last_position = 6'(p1_ivl[i].last[10:6]) + 6'(last_carry[6]);
      same_position[i] = a_sign ? (start_position == 6'd0) : (7'(start_position) == seq_position_rel);
      interval_positions[i] = last_position - start_position + 6'd1;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      first_mask[i] = join_mask[i] && ((i == 0) || !join_mask[(i + 7) % 8]);
      last_mask[i] = join_mask[i] && ((i == 7) || !join_mask[(i + 1) % 8]);
    end
  end

  // Join with the first and last touched intervals
  logic         join_valid;
  logic [2:0]   join_first;
  logic [2:0]   join_last;
  logic [10:0]  first_start;
  logic [10:0]  last_last;
  logic [9:0]   first_head;
  logic         extend_down;
  logic         extend_up;
  logic         keep_head;
  logic [11:0]  merged_start;
  logic [11:0]  merged_last;

  always_comb begin
    join_first = 3'd0;
    join_last = 3'd0;
    first_start = 11'd0;
    last_last = 11'd0;
    first_head = 10'd0;
    for (int i = 0; i < 8; i++) begin
      if (first_mask[i]) begin
        join_first = join_first | 3'(i);
        first_start = first_start | p1_ivl[i].start;
        first_head = first_head | p1_ivl[i].head;
      end
      if (last_mask[i]) begin
        join_last = join_last | 3'(i);
        last_last = last_last | p1_ivl[i].last;
      end
    end
  end

  assign join_valid = |join_mask;
  assign extend_down = |(first_mask & start_le_lo);
  assign extend_up = |(last_mask & last_ge_hi);
  assign keep_head = |(first_mask & (start_le_lo | same_position));
  assign merged_start = extend_down ? 12'(first_start) : keep_lo;
  assign merged_last = extend_up ? 12'(last_last) : hi_m1;

  // Shift of the list: old interval k + shift - 1 lands in slot k
  logic [8:0]   join_count;
  logic [9:0]   shift_select;

  always_comb begin
    join_count = 9'd0;
    join_count[0] = !join_valid;
    for (int n = 1; n <= 8; n++) begin
      for (int f = 0; f + n <= 8; f++) begin
        if (first_mask[f] && last_mask[f + n - 1]) begin
          join_count[n] = 1'b1;
        end
      end
    end
    shift_select = lo_zero ? {join_count, 1'b0} : {1'b0, join_count};
  end

  // Interval limit of an out-of-order join
  // The list after the join holds the intervals below and above the kept range and the joined one, so
  // the limit is reached when some m intervals lie below and the limit less m above. The masks are
  // thermometer codes, so each case is one pair of mask bits, picked by the early count less the limit.
  logic         intervals_full;
  logic         intervals_ok;

  always_comb begin
    logic [8:0] below_least;
    logic [4:0] limit_gap;
    logic       pair_hit;
    below_least = {below_mask, 1'b1};
    limit_gap = 5'(count_eff) - 5'(interval_limit);
    intervals_full = (interval_limit == 4'd0);
    for (int m = 1; m <= 8; m++) begin
      intervals_full = intervals_full | ((interval_limit == 4'(m)) && below_least[m]);
    end
    for (int k = -7; k <= 7; k++) begin
      pair_hit = 1'b0;
      for (int m = 0; m < 8; m++) begin
        if (m + k >= 0 && m + k < 8) begin
          pair_hit = pair_hit | (below_least[m] && above_mask[m + k]);
        end
      end
      intervals_full = intervals_full | ((limit_gap == 5'(k)) && pair_hit);
    end
    intervals_ok = !intervals_full;
  end

  // Bytes of the joined intervals, negative, in carry-save form
  logic [13:0]  byte_terms [8];
  logic [13:0]  tree_sum;
  logic [13:0]  tree_carry;
  logic [13:0]  tree_rest;

  always_comb begin
    logic [27:0] level_a;
    logic [27:0] level_b;
    logic [27:0] level_d;
    logic [27:0] level_e;
    logic [27:0] level_f;
    for (int i = 0; i < 8; i++) begin
      byte_terms[i] = join_mask[i] ? (14'(p1_ivl[i].start) + ~14'(p1_ivl[i].last)) : 14'd0;
    end
    level_a = csa14(byte_terms[0], byte_terms[1], byte_terms[2]);
    level_b = csa14(byte_terms[3], byte_terms[4], byte_terms[5]);
    level_d = csa14(level_a[27:14], level_a[13:0], level_b[27:14]);
    level_e = csa14(level_b[13:0], byte_terms[6], byte_terms[7]);
    level_f = csa14(level_d[27:14], level_d[13:0], level_e[27:14]);
    tree_sum = level_f[27:14];
    tree_carry = level_f[13:0];
    tree_rest = level_e[13:0];
  end

  // Room under the byte limit before the join, plus one
  logic [13:0]  byte_room;

  assign byte_room = 14'(held_eff) + p1_byte_room;

  // Chunk need of the kept range
  // Only an out-of-order segment is checked for chunks and reserves them, and its kept range starts at the
  // segment, above the release point and inside the window. The need therefore counts the positions from
  // the segment to its end or to the window end, and the cases of an open or of a segment that starts below
  // the release point are left out.
  logic [6:0]   window_carry;
  logic [5:0]   window_positions;
  logic [5:0]   kept_positions;

  assign window_carry = 7'(p1_rp_position) + 7'(window_old_m1[5:0]);
  assign window_positions = p1_window_span_less + p1_rp_compare[11:6] + 6'(window_carry[6]);
  assign kept_positions = e_gt_w ? window_positions : p1_span_end[5:0];

  // Chunk room after the need of the kept range, for either side of the window end
  // The window end test selects last, between two results that each subtract only six bits.
  logic [21:0]  room_window;
  logic [21:0]  room_span;
  logic [13:0]  chunk_room;
  logic [13:6]  chunk_room_less;

  assign room_window = chunk_room_after(avail_room, avail_room_less, avail_room_least, window_positions);
  assign room_span = chunk_room_after(avail_room, avail_room_less, avail_room_least, p1_span_end[5:0]);
  assign chunk_room = e_gt_w ? room_window[13:0] : room_span[13:0];
  assign chunk_room_less = e_gt_w ? room_window[21:14] : room_span[21:14];

  // Close point relative to the release point, with the sign one position up
  // The low 12 bits are subtracted alone and the sign of the high 20 comes from narrow compares, so that
  // no carry runs over all 32. The sign of the high part less or plus one follows from that sign and two
  // equalities of its low 19 bits.
  logic [11:0]  close_low;
  logic         close_sign_low;
  logic         close_sign_high;

  always_comb begin
    logic [31:0] close_ref;
    logic [12:0] low_diff;
    logic        high_sign;
    logic        high_zero;
    logic        high_ones;
    close_ref = p1_close ? p1_end : p1_ctx.close_point;
    low_diff = {1'b0, rp_old[11:0]} - {1'b0, close_ref[11:0]};
    high_sign = negative32({rp_old[31:12], 12'd0}, {close_ref[31:12], 12'd0});
    high_zero = (close_ref[30:12] == rp_old[30:12]);
    high_ones = (close_ref[30:12] == rp_old[30:12] + 19'd1);
    if (p1_open) begin
      close_low = 12'd0 - p1_len;
      close_sign_low = (p1_len != 12'd0);
      close_sign_high = 1'b0;
    end else if (low_diff[12]) begin
      close_low = low_diff[11:0];
      close_sign_low = high_sign ^ high_zero;
      close_sign_high = high_sign;
    end else begin
      close_low = low_diff[11:0];
      close_sign_low = high_sign;
      close_sign_high = high_sign ^ high_ones;
    end
  end

  // Context word before the join and the close, apart from the release point
  context_t     base_ctx;

  always_comb begin
    base_ctx = p1_ctx;
    case (p1_kind)
      KIND_SEGMENT: begin
        if (c1_live) begin
          base_ctx.open = 1'b1;
          base_ctx.close_pending = pend_eff;
          base_ctx.policy = policy_eff;
          base_ctx.limit_class = class_eff;
          base_ctx.count = count_eff;
          base_ctx.held = held_eff;
        end
      end
      KIND_ERROR: begin
        base_ctx.open = 1'b0;
        base_ctx.close_pending = 1'b0;
        base_ctx.count = 4'd0;
        base_ctx.held = 12'd0;
      end
      KIND_SET: begin
        base_ctx.limit_class = p1_cmd_class;
        base_ctx.policy = p1_cmd_policy;
      end
      default: begin
        base_ctx = p1_ctx;
      end
    endcase
  end

  // Stage 2 registers, reloaded in every cycle
  logic [31:0]  p2_rp;
  logic [31:12] p2_rp_high_next;
  logic [10:0]  p2_rebase;
  logic [3:0]   p2_rebase_in_order;
  logic [3:0]   p2_count;
  logic         p2_in_order;
  logic         p2_out_order;
  logic [11:0]  p2_keep_lo;
  logic [11:0]  p2_keep_hi;
  logic [11:0]  p2_below_bytes;
  logic [11:0]  p2_window_bytes;
  logic [7:0]   p2_join_mask;
  logic [7:0]   p2_below_mask;
  logic [2:0]   p2_join_first;
  logic [2:0]   p2_join_last;
  logic [11:0]  p2_merged_start;
  logic [11:0]  p2_merged_last;
  logic [9:0]   p2_first_head;
  logic         p2_keep_head;
  logic [9:0]   p2_shift_select;
  logic         p2_out_ok;
  logic         p2_take_in_order;
  logic         p2_take_out_order;
  logic [13:0]  p2_tree_sum;
  logic [13:0]  p2_tree_carry;
  logic [13:0]  p2_tree_rest;
  logic [13:0]  p2_byte_room;
  logic [5:0]   p2_kept_positions;
  logic [13:0]  p2_chunk_room;
  logic [13:6]  p2_chunk_room_less;
  logic         p2_close_armed;
  logic         p2_base_open;
  logic         p2_base_close_pending;
  logic         p2_base_policy;
  logic [1:0]   p2_base_class;
  logic [3:0]   p2_base_count;
  logic [11:0]  p2_base_held;
  logic         p2_close_update;
  logic [11:0]  p2_close_low;
  logic         p2_close_sign_low;
  logic         p2_close_sign_high;
  logic [5:0]   p2_positions [8];

  always_ff @(posedge clk) begin
    p2_rp <= c1_live ? rp_eff : rp_old;
    p2_rp_high_next <= rp_eff[31:12] + 20'd1;
    p2_rebase <= ~merged_last[10:0];
    p2_rebase_in_order <= {4{in_order}};
    p2_count <= c1_live ? count_eff : p1_ctx.count;
    p2_in_order <= in_order;
    p2_out_order <= out_order;
    p2_keep_lo <= c1_live ? keep_lo : 12'd0;
    p2_keep_hi <= c1_live ? keep_hi : 12'd0;
    p2_below_bytes <= below_bytes;
    p2_window_bytes <= window_bytes;
    p2_join_mask <= join_mask;
    p2_below_mask <= below_mask;
    p2_join_first <= join_first;
    p2_join_last <= join_last;
    p2_merged_start <= merged_start;
    p2_merged_last <= merged_last;
    p2_first_head <= first_head;
    p2_keep_head <= keep_head;
    p2_shift_select <= shift_select;
    p2_out_ok <= out_order && intervals_ok;
    p2_take_in_order <= in_order && !keep_head;
    p2_take_out_order <= out_order && intervals_ok && !keep_head;
    p2_tree_sum <= tree_sum;
    p2_tree_carry <= tree_carry;
    p2_tree_rest <= tree_rest;
    p2_byte_room <= byte_room;
    p2_kept_positions <= kept_positions;
    p2_chunk_room <= chunk_room;
    p2_chunk_room_less <= chunk_room_less;
    p2_close_armed <= c1_live && pend_eff;
    p2_base_open <= base_ctx.open;
    p2_base_close_pending <= base_ctx.close_pending;
    p2_base_policy <= base_ctx.policy;
    p2_base_class <= base_ctx.limit_class;
    p2_base_count <= base_ctx.count;
    p2_base_held <= base_ctx.held;
    p2_close_update <= c1_live && p1_close;
    p2_close_low <= close_low;
    p2_close_sign_low <= close_sign_low;
    p2_close_sign_high <= close_sign_high;
    p2_positions <= interval_positions;
  end

  // Chains reclaimed whatever the join decides
  logic [7:0]   reclaim_fixed;
  logic         reclaim_old;

  assign reclaim_old = p1_ctx.open && ((c1_segment && p1_open) || c1_error);
  assign reclaim_fixed = reclaim_old ? valid_old : 8'd0;

  // Copies of the clearing flag for the write data, each for a few dozen bits
  logic         init_clear_count;
  logic [1:0]   init_clear_ctx;
  logic [7:0]   init_clear_ivl;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      init_clear_count <= 1'b1;
      init_clear_ctx <= '1;
      init_clear_ivl <= '1;
    end else if (init_busy && (init_row == 8'hff)) begin
      init_clear_count <= 1'b0;
      init_clear_ctx <= '0;
      init_clear_ivl <= '0;
    end
  end

  // Cycle 2: chunk, byte and interval limits
  logic [11:0]  merged_end;
  logic         chunk_ok;
  logic         bytes_ok;
  logic         accept;
  logic [11:0]  held_new;

  assign merged_end = p2_merged_last + 12'd1;

  // Count the intervals after the join: the joined ones leave, and the merged one stays unless released
  logic [3:0]   count_new;

  always_comb begin
    logic [3:0] joined;
    joined = 4'd0;
    for (int i = 0; i < 8; i++) begin
      joined = joined + 4'(p2_join_mask[i]);
    end
    count_new = p2_count - joined + 4'(p2_out_order);
  end

  // Chunk check of the room of cycle 1 against the reservations in flight since the copy
  assign chunk_ok = chunk_fits(p2_chunk_room, p2_chunk_room_less, reserve_earlier, reserve_inflight);

  // Held bytes after the join, and the room left under the byte limit
  // The byte check counts the merged interval unconditionally, since an in-order segment is never refused.
  always_comb begin
    logic [13:0] up_end;
    logic [13:0] up_start;
    logic [27:0] tree_csa;
    logic [27:0] held_csa_a;
    logic [27:0] held_csa_b;
    logic [27:0] held_csa_c;
    logic [27:0] byte_csa_a;
    logic [27:0] byte_csa_b;
    logic [27:0] byte_csa_c;
    logic [6:0]  held_low;
    logic [5:0]  held_high;
    logic [5:0]  held_high_carry;
    up_end = p2_out_order ? 14'(p2_merged_last) : 14'd0;
    up_start = p2_out_order ? ~14'(p2_merged_start) : 14'd0;
    tree_csa = csa14(p2_tree_sum, p2_tree_carry, p2_tree_rest);
    held_csa_a = csa14(up_end, up_start, 14'(p2_base_held));
    held_csa_b = csa14(tree_csa[27:14], tree_csa[13:0], held_csa_a[27:14]);
    held_csa_c = csa14(held_csa_b[27:14], held_csa_b[13:0], held_csa_a[13:0]);
    // Add two for an out-of-order join through the empty low carry bit and the carry in
    // Add in two halves, choosing the high half by the carry out of the low one
    held_low = 7'(held_csa_c[19:14]) + 7'(held_csa_c[5:0] | 6'(p2_out_order)) + 7'(p2_out_order);
    held_high = held_csa_c[25:20] + held_csa_c[11:6];
    held_high_carry = held_csa_c[25:20] + held_csa_c[11:6] + 6'd1;
    held_new = {held_low[6] ? held_high_carry : held_high, held_low[5:0]};
    byte_csa_a = csa14(14'(p2_merged_last), ~14'(p2_merged_start), p2_byte_room);
    byte_csa_b = csa14(tree_csa[27:14], tree_csa[13:0], byte_csa_a[27:14]);
    byte_csa_c = csa14(byte_csa_b[27:14], byte_csa_b[13:0], byte_csa_a[13:0]);
    bytes_ok = sum_negative14(byte_csa_c[27:14], byte_csa_c[13:0]);
  end

  assign accept = p2_in_order || (p2_out_ok && chunk_ok && bytes_ok);
  // Wait for a head chunk whenever the kept range may need one, so that the write enables and the
  // stage flags do not wait for the limit checks. A refused segment waits too, but only for a chunk.
  // Wait also while an older lane waits in its decision stage, so that the lanes decide one at a time and in
  // the order of their headers, and never take one head chunk twice.
  assign stall = stage2 && (hold || ((p2_in_order || p2_out_order) && !p2_keep_head && !head_valid));
  assign fire = stage2 && !stall;
  assign head_take = stage2 && !hold && head_valid && (p2_take_in_order || (p2_take_out_order && chunk_ok && bytes_ok));
  assign deciding = stage2;

  // Release point and close check
  logic [12:0]  release_low;
  logic [12:0]  close_low_sum;
  logic [31:0]  rp_new;
  logic         close_now;

  assign release_low = 13'(p2_rp[11:0]) + 13'(p2_merged_last) + 13'd1;
  assign close_low_sum = 13'(p2_close_low) + 13'(p2_merged_last) + 13'd1;
  assign rp_new = p2_in_order ? {release_low[12] ? p2_rp_high_next : p2_rp[31:12], release_low[11:0]} : p2_rp;

  always_comb begin
    logic carry;
    logic sign;
    carry = p2_in_order && close_low_sum[12];
    sign = carry ? p2_close_sign_high : p2_close_sign_low;
    close_now = p2_close_armed && !sign;
  end

  // New interval list
  interval_t [7:0] new_list;
  interval_t    merged_entry;
  logic [10:0]  rebase [4];
  logic [7:0]   insert_slot;

  // Gate the rebase in cycle 2 by its own copies of the in-order flag, one per pair of intervals
  // This keeps the in-order test out of the cycle 1 path and gives each gated bit only four adders.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      rebase[g] = p2_rebase_in_order[g] ? p2_rebase : 11'd0;
    end
  end

  assign merged_entry.start = p2_merged_start[10:0];
  assign merged_entry.last = p2_merged_last[10:0];
  assign merged_entry.head = p2_keep_head ? p2_first_head : head_chunk;

  always_comb begin
    interval_t [7:0] rebased;
    interval_t shifted;
    for (int j = 0; j < 8; j++) begin
      rebased[j].start = p1_ivl[j].start + rebase[j / 2];
      rebased[j].last = p1_ivl[j].last + rebase[j / 2];
      rebased[j].head = p1_ivl[j].head;
    end
    for (int k = 0; k < 8; k++) begin
      insert_slot[k] = !p2_below_mask[k] && ((k == 0) || p2_below_mask[(k + 7) % 8]);
      shifted = '0;
      for (int n = 0; n < 10; n++) begin
        if (p2_shift_select[n] && (k + n - 1 >= 0) && (k + n - 1 < 8)) begin
          shifted = shifted | rebased[(k + n + 7) % 8];
        end
      end
      if (p2_below_mask[k]) begin
        new_list[k] = p1_ivl[k];
      end else if (p2_out_order && insert_slot[k]) begin
        new_list[k] = merged_entry;
      end else begin
        new_list[k] = shifted;
      end
    end
  end

  // New context word
  // Every field but the count, the held bytes and the close point comes from stage 2 registers. The close
  // point is chosen between two held stage 1 registers. The accept decision selects last between the
  // joined and the kept count and bytes, which a close and the row clearing have already set to zero.
  context_t     new_ctx;
  logic [3:0]   count_kept;
  logic [11:0]  held_kept;
  logic [3:0]   count_joined;
  logic [11:0]  held_joined;
  logic         count_clear;

  assign count_clear = close_now || init_clear_count;
  assign count_kept = count_clear ? 4'd0 : p2_base_count;
  assign held_kept = count_clear ? 12'd0 : p2_base_held;
  assign count_joined = count_clear ? 4'd0 : count_new;
  assign held_joined = count_clear ? 12'd0 : held_new;

  always_comb begin
    new_ctx.open = p2_base_open && !close_now;
    new_ctx.close_pending = p2_base_close_pending && !close_now;
    new_ctx.policy = p2_base_policy;
    new_ctx.limit_class = p2_base_class;
    new_ctx.count = accept ? count_joined : count_kept;
    new_ctx.held = accept ? held_joined : held_kept;
    new_ctx.release_point = rp_new;
    new_ctx.close_point = p2_close_update ? p1_end : p1_ctx.close_point;
  end


  // Memory pins
  logic         ctx_ce;
  logic         ctx_we;
  logic [7:0]   ctx_addr;
  logic [127:0] ctx_wdata;
  logic         ivl_ce;
  logic         ivl_we;
  logic [7:0]   ivl_addr;
  logic [255:0] ivl_wdata;
  logic         init_write;

  assign init_write = init_busy && !core_rst;
  assign ctx_ce = init_write || read_go || stage2;
  assign ctx_we = init_write || (fire && (p1_kind != KIND_READ));
  assign ctx_addr = stage2 ? row_of(p1_session) : (init_busy ? init_row : read_row);
  always_comb begin
    logic [84:0]  ctx_bits;
    logic [255:0] list_bits;
    ctx_bits = new_ctx;
    list_bits = new_list;
    ctx_wdata = '0;
    for (int b = 0; b < 85; b++) begin
      if (b >= 64 && b < 80) begin
        ctx_wdata[b] = ctx_bits[b];
      end else begin
        ctx_wdata[b] = ctx_bits[b] && !init_clear_ctx[b / 43];
      end
    end
    for (int b = 0; b < 256; b++) begin
      ivl_wdata[b] = list_bits[b] && !init_clear_ivl[b / 32];
    end
  end

  assign ivl_ce = init_write || read_go || stage2;
  assign ivl_we = init_write || (fire && accept);
  assign ivl_addr = ctx_addr;

  tre_sram_256x128 u_ctx_ram (
    .clk   (clk),
    .ce    (ctx_ce),
    .we    (ctx_we),
    .addr  (ctx_addr),
    .wdata (ctx_wdata),
    .rdata (ctx_rdata)
  );

  tre_sram_256x128 u_ivl_ram_lo (
    .clk   (clk),
    .ce    (ivl_ce),
    .we    (ivl_we),
    .addr  (ivl_addr),
    .wdata (ivl_wdata[127:0]),
    .rdata (ivl_lo_rdata)
  );

  tre_sram_256x128 u_ivl_ram_hi (
    .clk   (clk),
    .ce    (ivl_ce),
    .we    (ivl_we),
    .addr  (ivl_addr),
    .wdata (ivl_wdata[255:128]),
    .rdata (ivl_hi_rdata)
  );

  // Decision and counters at the write edge
  // Every decision field is zero in a cycle without a decision, so the top joins the lanes with a plain
  // OR. The fields that the resolver adds on arrival come from registers cleared at the write edge. The
  // rest are gated by copies of the decision valid, one per field group, to keep each fan-out small.
  logic         decide;
  logic         decide_accept;
  logic         reserve_next;
  logic         d_accept;
  logic         d_accept_merged;
  logic         d_accept_head;
  logic         d_policy;
  logic [31:0]  d_release_point;
  logic [31:0]  d_seq;
  logic [11:0]  d_keep_lo;
  logic [11:0]  d_keep_hi;
  logic [9:0]   d_merged_head;
  logic [11:0]  d_release_len;
  logic [5:0]   d_reserve_add;
  logic [7:0]   d_reclaim_valid;
  logic         d_refused;
  logic [11:0]  limit_kept;
  logic [3:0]   decision_valid_intervals;
  logic [1:0]   decision_valid_reclaim;
  logic         decision_valid_record;

  assign cmd_done_next = (p1_kind == KIND_SET) || (p1_kind == KIND_READ);
  assign decide = fire && ((p1_kind == KIND_SEGMENT) || (p1_kind == KIND_ERROR));
  assign decide_accept = decide && c1_live && accept;
  assign reserve_next = decide && c1_segment && p2_out_order && accept;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      decision_valid <= 1'b0;
      decision_valid_intervals <= 4'd0;
      decision_valid_reclaim <= 2'd0;
      decision_valid_record <= 1'b0;
      cmd_done <= 1'b0;
      reserve_add_valid <= 1'b0;
      trim_below_valid <= 1'b0;
      trim_window_valid <= 1'b0;
      limit_drop_valid <= 1'b0;
      closed_drop_valid <= 1'b0;
      reclaim_bytes_valid <= 1'b0;
    end else begin
      decision_valid <= decide;
      decision_valid_intervals <= {4{decide}};
      decision_valid_reclaim <= {2{decide}};
      decision_valid_record <= decide;
      cmd_done <= fire && cmd_done_next;
      reserve_add_valid <= reserve_next;
      trim_below_valid <= decide && c1_live;
      trim_window_valid <= decide && c1_live;
      limit_drop_valid <= decide && c1_live;
      closed_drop_valid <= decide && c1_segment && !c1_live;
      reclaim_bytes_valid <= decide && (reclaim_old || close_now);
    end
  end

  // Values of the firing cycle, read in the cycle after it
  // Stage 0 holds from the read edge until the decision, so the sequence number is taken from there.
  always_ff @(posedge clk) begin
    d_accept <= decide_accept;
    d_accept_merged <= decide_accept;
    d_accept_head <= decide_accept;
    d_policy <= decide && (c1_live ? policy_eff : p1_ctx.policy);
    d_release_point <= decide ? p2_rp : 32'd0;
    d_seq <= decide ? p0_seq : 32'd0;
    d_keep_lo <= decide ? p2_keep_lo : 12'd0;
    d_keep_hi <= decide ? p2_keep_hi : 12'd0;
    d_merged_head <= merged_entry.head;
    d_release_len <= (decide && p2_in_order) ? merged_end : 12'd0;
    d_reserve_add <= reserve_next ? p2_kept_positions[5:0] : 6'd0;
    d_reclaim_valid <= decide ? (reclaim_fixed | (close_now ? (valid_eff & ~(p2_in_order ? p2_join_mask : 8'd0)) : 8'd0)) : 8'd0;
    d_refused <= p2_out_order && !accept;
    limit_kept <= p2_keep_hi - p2_keep_lo;
    if (reclaim_old) begin
      reclaim_bytes <= p1_ctx.held;
    end else if (p2_in_order) begin
      reclaim_bytes <= held_new;
    end else begin
      reclaim_bytes <= p2_base_held;
    end
  end

  // Decision record
  always_comb begin
    decision.has_words = decision_valid_record && c1_segment;
    decision.accept = d_accept;
    decision.session = decision_valid_record ? p1_session : 10'd0;
    decision.policy = d_policy;
    decision.release_point = d_release_point;
    decision.seq = d_seq;
    decision.keep_lo = d_keep_lo;
    decision.keep_hi = d_keep_hi;
    decision.count = decision_valid_record ? p2_count : 4'd0;
    decision.join_valid = d_accept && (|p2_join_mask);
    decision.join_first = d_accept ? p2_join_first : 3'd0;
    decision.join_last = d_accept ? p2_join_last : 3'd0;
    decision.merged_start = d_accept_merged ? p2_merged_start : 12'd0;
    decision.merged_last = d_accept_merged ? p2_merged_last : 12'd0;
    decision.merged_head = d_accept_head ? d_merged_head : 10'd0;
    decision.merged_head_new = d_accept && !p2_keep_head;
    decision.release_len = d_release_len;
    decision.reserved = d_reserve_add;
    decision.reclaim_valid = d_reclaim_valid;
    for (int i = 0; i < 8; i++) begin
      decision.intervals[i] = decision_valid_intervals[i / 2] ? p1_ivl[i] : '0;
      decision.reclaim[i].head = decision_valid_reclaim[i / 4] ? p1_ivl[i].head : 10'd0;
      decision.reclaim[i].positions = decision_valid_reclaim[i / 4] ? p2_positions[i] : 6'd0;
    end
  end

  assign reserve_add = d_reserve_add;
  assign trim_below = p2_below_bytes;
  assign trim_window = p2_window_bytes;
  assign closed_drop = p1_len;
  assign cmd_context = p1_ctx;
  assign limit_drop = d_refused ? limit_kept : 12'd0;

  // Check that headers and commands reach only their own lane
  always_ff @(posedge clk) begin
    if (!core_rst && start) begin
      assert (32'(hdr.session) % LANES == LANE);
    end
    if (!core_rst && cmd_go) begin
      assert (32'(cmd_session_q) % LANES == LANE);
    end
  end

endmodule
