// Interval limit proof

module interval_limit_proof
  import tre_pkg::*;
(
  input logic            out_order,
  input logic [7:0]      valid_eff,
  input logic [7:0]      below_mask,
  input logic [7:0]      above_mask,
  input interval_t [7:0] p1_ivl,
  input logic [31:0]     p1_seq,
  input logic [11:0]     p1_len,
  input logic [31:0]     p1_end,
  input logic [31:0]     p1_rp,
  input logic [12:0]     p1_rp_compare,
  input logic [19:0]     p1_seq_high_less,
  input logic [11:0]     window_old
);
  // Take cycle 1 as stage 0 loads it, with the ranges of the specification: a length of 0 to 2,048 and a
  // window of 1 to 2,048. No lane memory is read, so these registers and the held intervals are free.
  always_comb begin
    assume (p1_end == p1_seq + 32'(p1_len));
    assume (p1_rp_compare == p1_rp[12:0]);
    assume (p1_seq_high_less == p1_seq[31:12] - 20'd1);
    assume (p1_len <= 12'd2048);
    assume (window_old >= 12'd1 && window_old <= 12'd2048);
  end

  // Held intervals are valid, each starting at or before its last byte. INVALID drops this, and the proof
  // must then fail.
`ifndef INVALID
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (valid_eff[i]) begin
        assume (p1_ivl[i].start <= p1_ivl[i].last);
      end
    end
  end
`endif

  // Find no held interval both below and above the kept range of an out-of-order segment. The limit term for
  // an early count one below the limit is the OR of exactly these pairs, so that term never finds the limit.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (out_order) begin
        assert (!(below_mask[i] && above_mask[i]));
      end
    end
  end
endmodule

// Leave the lane memories out. The read word is left undriven, and the script makes it free in every cycle.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
endmodule

bind tre_lane interval_limit_proof u_interval_limit_proof (
  .out_order        (out_order),
  .valid_eff        (valid_eff),
  .below_mask       (below_mask),
  .above_mask       (above_mask),
  .p1_ivl           (p1_ivl),
  .p1_seq           (p1_seq),
  .p1_len           (p1_len),
  .p1_end           (p1_end),
  .p1_rp            (p1_rp),
  .p1_rp_compare    (p1_rp_compare),
  .p1_seq_high_less (p1_seq_high_less),
  .window_old       (window_old)
);
