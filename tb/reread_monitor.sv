// Payload reread monitor
module tre_reread_monitor (
  input logic       clk,
  input logic       core_rst,
  input logic [7:0] bank_ce,
  input logic [7:0] bank_we,
  input logic [7:0] bank_addr [8],
  input logic [7:0] bank_tag_resolver,
  input logic [7:0] bank_tag_release
);

  // Words that a read has reached since their last write, kept across resets, because a reset rewrites no word
  bit     read_since_write [8][256];
  longint reads = 0;
  longint rereads = 0;

  always @(posedge clk) begin
    if (!core_rst) begin
      for (int b = 0; b < 8; b++) begin
        if (bank_ce[b] && bank_we[b]) begin
          read_since_write[b][bank_addr[b]] = 1'b0;
        end else if (bank_ce[b]) begin
          // count the reads whose word reaches an output
          if (bank_tag_resolver[b] || bank_tag_release[b]) begin
            reads++;
            if (read_since_write[b][bank_addr[b]]) begin
              rereads++;
              if (rereads <= 10) begin
                $display("reread: bank %0d row %0d read again without a write, at %0t", b, bank_addr[b], $time);
              end
            end
          end
          read_since_write[b][bank_addr[b]] = 1'b1;
        end
      end
    end
  end

  final begin
    $display("rereads: %0d of %0d payload reads", rereads, reads);
  end

endmodule

// Attach to the payload at its bank input registers
bind tre_payload tre_reread_monitor u_reread_monitor (
  .clk, .core_rst, .bank_ce, .bank_we, .bank_addr, .bank_tag_resolver, .bank_tag_release
);
