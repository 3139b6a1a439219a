// Shared types and sizes
package tre_pkg;

  localparam int SESSIONS = 1024;
  localparam int CHUNKS = 1024;
  localparam int MAX_INTERVALS = 8;

  // Held interval, offsets from the release point
  typedef struct packed {
    logic [10:0] start;
    logic [10:0] last;
    logic [9:0]  head;
  } interval_t;

  // Session context word
  typedef struct packed {
    logic        open;
    logic        close_pending;
    logic        policy;
    logic [1:0]  limit_class;
    logic [3:0]  count;
    logic [11:0] held;
    logic [31:0] release_point;
    logic [31:0] close_point;
  } context_t;

  // Limit class entry
  typedef struct packed {
    logic [11:0] window;
    logic [11:0] byte_limit;
    logic [3:0]  interval_limit;
  } limit_class_t;

  // Header from the ingress queue to a lane
  typedef struct packed {
    logic [9:0]  session;
    logic [31:0] seq;
    logic [11:0] len;
    logic        open;
    logic        close;
    logic        error_close;
  } header_t;

  // Chain to free without sending
  typedef struct packed {
    logic [9:0] head;
    logic [5:0] positions;
  } reclaim_t;

  // Lane decision, in header order
  typedef struct packed {
    logic                 has_words;
    logic                 accept;
    logic [9:0]           session;
    logic                 policy;
    logic [31:0]          release_point;
    logic [31:0]          seq;
    logic [11:0]          keep_lo;
    logic [11:0]          keep_hi;
    logic [3:0]           count;
    interval_t [7:0]      intervals;
    logic                 join_valid;
    logic [2:0]           join_first;
    logic [2:0]           join_last;
    logic [11:0]          merged_start;
    logic [11:0]          merged_last;
    logic [9:0]           merged_head;
    logic                 merged_head_new;
    logic [11:0]          release_len;
    logic [5:0]           reserved;
    logic [7:0]           reclaim_valid;
    reclaim_t [7:0]       reclaim;
  } decision_t;

  // Chunk room after a need: the room less up to 63 positions, given the room's high part less one and
  // less two. Only the low six bits are subtracted, and their borrow picks the high parts, so the result
  // keeps its own high part less one for the check. The result is {high less one, room}.
  function automatic logic [21:0] chunk_room_after(input logic [13:0] room, input logic [13:6] room_less,
                                                   input logic [13:6] room_least, input logic [5:0] positions);
    logic [6:0] low;
    low = 7'(room[5:0]) - 7'(positions);
    chunk_room_after = low[6] ? {room_least, room_less, low[5:0]} : {room_less, room[13:6], low[5:0]};
  endfunction

  // Chunk check of an out-of-order segment: the room left after the need and the reserve covers the
  // chunks reserved in flight, one cycle earlier and now. The lane's copy lies within -1,087 and 2,047, so
  // no sum wraps. The chunks in flight now come from another lane's decision register, across the block,
  // so they meet only a six-bit compare at the end.
  function automatic logic chunk_fits(input logic [13:0] room, input logic [13:6] room_less,
                                      input logic [5:0] earlier, input logic [5:0] inflight);
    logic [6:0] low;
    logic [7:0] high;
    low = 7'(room[5:0]) - 7'(earlier);
    high = low[6] ? room_less : room[13:6];
    chunk_fits = !high[7] && ((high[6:0] != 7'd0) || (low[5:0] >= inflight));
  endfunction

endpackage
