// Payload banks
module tre_payload (
  input  logic         clk,
  input  logic         rst_n_port,

  // resolver writes, one even and one odd word, never refused
  input  logic         wr_even_valid,
  input  logic [9:0]   wr_even_chunk,
  input  logic [255:0] wr_even_data,
  input  logic         wr_odd_valid,
  input  logic [9:0]   wr_odd_chunk,
  input  logic [255:0] wr_odd_data,

  // resolver read for merges
  input  logic         rr_valid,
  input  logic [9:0]   rr_chunk,
  input  logic         rr_word,
  output logic         rr_grant,
  output logic         rr_rvalid,
  output logic [255:0] rr_rdata,

  // release reads, an even and an odd word granted together
  input  logic         ld_even_valid,
  input  logic [9:0]   ld_even_chunk,
  input  logic         ld_odd_valid,
  input  logic [9:0]   ld_odd_chunk,
  output logic [7:0]   bank_busy,
  output logic [255:0] ld_even_rdata,
  output logic [255:0] ld_odd_rdata
);

  // Own copy of the core reset
  logic core_rst;

  always_ff @(posedge clk) begin
    core_rst <= !rst_n_port;
  end

  logic [7:0]   drain_hit;
  logic [7:0]   write_hit;
  logic [7:0]   resolver_hit;
  logic [7:0]   release_hit;
  logic [7:0]   resolver_take;
  logic [7:0]   release_take;
  logic [7:0]   write_now;
  logic [1:0]   park;

  // one parked write per word parity, its data held at its bank
  logic [1:0]   hold_valid;
  logic [9:0]   hold_chunk [2];
  logic [255:0] bank_hold [8];
  logic [1:0]   new_valid;
  logic [9:0]   new_chunk [2];
  logic [255:0] new_data [2];
  logic [9:0]   read_chunk [2];

  logic [7:0]   bank_ce;
  logic [7:0]   bank_we;
  logic [7:0]   bank_addr [8];
  logic [255:0] bank_wdata [8];
  logic [7:0]   bank_tag_resolver;
  logic [7:0]   bank_tag_release;
  logic [7:0]   read_resolver;
  logic [7:0]   read_release;
  logic [255:0] macro_rdata [8];
  logic         out_resolver;

  assign new_valid = {wr_odd_valid, wr_even_valid};
  assign new_chunk[0] = wr_even_chunk;
  assign new_chunk[1] = wr_odd_chunk;
  assign new_data[0] = wr_even_data;
  assign new_data[1] = wr_odd_data;
  assign read_chunk[0] = ld_even_chunk;
  assign read_chunk[1] = ld_odd_chunk;

  // decode requests per bank
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      drain_hit[b] = hold_valid[b % 2] && (hold_chunk[b % 2][1:0] == b[2:1]);
      write_hit[b] = new_valid[b % 2] && (new_chunk[b % 2][1:0] == b[2:1]);
      release_hit[b] = (b[0] ? ld_odd_valid : ld_even_valid) && (read_chunk[b % 2][1:0] == b[2:1]);
      resolver_hit[b] = rr_valid && ({rr_chunk[1:0], rr_word} == b[2:0]);
    end
  end

  // A release read takes its bank from a new write, which then waits one cycle in
  // the parked register, so that cut-through reads do not fall behind the writes.
  // The release unit never asks for a bank that drains a parked write, nor for the
  // word in the resolver's write register, so its reads are never refused.
  assign bank_busy = drain_hit;

  always_comb begin
    park = 2'b00;
    for (int b = 0; b < 8; b++) begin
      release_take[b] = release_hit[b];
      write_now[b] = write_hit[b] && !drain_hit[b] && !release_take[b];
      resolver_take[b] = resolver_hit[b] && !drain_hit[b] && !write_hit[b] && !release_take[b];
      if (write_hit[b] && !write_now[b]) begin
        park[b % 2] = 1'b1;
      end
    end
  end

  assign rr_grant = |resolver_take;

  // parked writes
  always_ff @(posedge clk) begin
    if (core_rst) begin
      hold_valid <= 2'b00;
    end else begin
      hold_valid <= park;
    end
  end

  // A parked word drains in the cycle after it parks. Each bank keeps its own copy
  // of every word written to it, so that only the new words cross the row and the
  // late park decision sets the chunk number alone.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (park[p]) begin
        hold_chunk[p] <= new_chunk[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (write_hit[b]) begin
        bank_hold[b] <= new_data[b % 2];
      end
    end
  end

  // bank input registers
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (core_rst) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
        bank_tag_resolver[b] <= 1'b0;
        bank_tag_release[b] <= 1'b0;
      end else begin
        bank_ce[b] <= drain_hit[b] || write_hit[b] || resolver_hit[b] || release_hit[b];
        bank_we[b] <= drain_hit[b] || (write_hit[b] && !release_hit[b]);
        bank_tag_resolver[b] <= resolver_take[b];
        bank_tag_release[b] <= release_take[b];
      end
    end
  end

  // Write data matters only with the write enable, so it follows the write requests
  // alone and not the release read that may take the bank. An idle bank takes any
  // address, so the late requests need no enable, and the release read, which never
  // meets a drain, selects last.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (release_hit[b]) begin
        bank_addr[b] <= read_chunk[b % 2][9:2];
      end else if (drain_hit[b]) begin
        bank_addr[b] <= hold_chunk[b % 2][9:2];
      end else if (write_hit[b]) begin
        bank_addr[b] <= new_chunk[b % 2][9:2];
      end else begin
        bank_addr[b] <= rr_chunk[9:2];
      end
      if (drain_hit[b]) begin
        bank_wdata[b] <= bank_hold[b];
      end else if (write_hit[b]) begin
        bank_wdata[b] <= new_data[b % 2];
      end
    end
  end

  // macros, low and high halves side by side
  for (genvar b = 0; b < 8; b++) begin : g_bank
    tre_sram_256x128 u_ram_lo (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b][127:0]),
      .rdata (macro_rdata[b][127:0])
    );
    tre_sram_256x128 u_ram_hi (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b][255:128]),
      .rdata (macro_rdata[b][255:128])
    );
  end

  // track reads through the macro cycle
  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_resolver <= '0;
      read_release <= '0;
      out_resolver <= 1'b0;
    end else begin
      read_resolver <= bank_tag_resolver;
      read_release <= bank_tag_release;
      out_resolver <= |read_resolver;
    end
  end

  // Merge the read words bank by bank, from the ends of the row toward the output registers in its middle.
  // The floorplan puts the even banks west of the link macros and the odd banks east, both with chunk[1:0]
  // rising outwards, so bank b + 2 stands just beyond bank b. Each stage is kept, so that it stays beside its
  // bank and only one word of each requester runs along each half of the row.
  (* keep *) logic [7:0][255:0] resolver_part;
  (* keep *) logic [7:0][255:0] release_part;

  for (genvar b = 0; b < 8; b++) begin : g_read
    if (b >= 6) begin : g_end
      assign resolver_part[b] = read_resolver[b] ? macro_rdata[b] : '0;
      assign release_part[b] = read_release[b] ? macro_rdata[b] : '0;
    end else begin : g_inner
      assign resolver_part[b] = (read_resolver[b] ? macro_rdata[b] : '0) | resolver_part[b + 2];
      assign release_part[b] = (read_release[b] ? macro_rdata[b] : '0) | release_part[b + 2];
    end
  end

  // output registers, one per requester and word parity
  always_ff @(posedge clk) begin
    rr_rdata <= resolver_part[0] | resolver_part[1];
    ld_even_rdata <= release_part[0];
    ld_odd_rdata <= release_part[1];
  end

  assign rr_rvalid = out_resolver;

endmodule
