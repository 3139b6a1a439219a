// Chunk check proof

module chunk_fits_proof
  import tre_pkg::*;
(
  input logic [13:0] copy,
  input logic [5:0]  positions,
  input logic [5:0]  earlier,
  input logic [5:0]  inflight
);
  logic [13:6]        copy_less;
  logic [13:6]        copy_least;
  logic [21:0]        after;
  logic signed [15:0] room;
  logic               in_range;

  // High parts of the lane's copy less one and less two, as the copy registers hold them
  assign copy_less = copy[13:6] - 8'd1;
  assign copy_least = copy[13:6] - 8'd2;
  assign after = chunk_room_after(copy, copy_less, copy_least, positions);

  // Copy less the need and both reservations in flight
  assign room = 16'(signed'(copy)) - 16'(signed'({10'd0, positions})) - 16'(signed'({10'd0, earlier}))
                - 16'(signed'({10'd0, inflight}));

  // The copy is at most 2,047 free chunks, less up to 63 in flight and the reserve of at most 1,024. WIDE
  // drops this range, and the proof must then fail, because the 14-bit room wraps.
`ifdef WIDE
  assign in_range = 1'b1;
`else
  assign in_range = (signed'(copy) <= 14'sd2047) && (signed'(copy) >= -14'sd1087);
`endif

  // Compare with the arithmetic
  always_comb begin
    if (in_range) begin
      assert (chunk_fits(after[13:0], after[21:14], earlier, inflight) == (room >= 16'sd0));
    end
  end
endmodule
