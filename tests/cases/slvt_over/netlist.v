// SLVT share over the limit
// Three of eight standard cells are SLVT (37.5%). Counted with the taps, fill and macro beside them the share
// would fall to 23%, so the check fails this netlist only when it sets those aside.
module slvt_over (a, b, y, rdata);
  input a;
  input b;
  output y;
  output [31:0] rdata;
  wire n1, n2, n3, n4, n5, n6, n7, low;

  INVx2_ASAP7_75t_SL u_inv1 (.A(a), .Y(n1));
  NAND2x1_ASAP7_75t_SL u_nand1 (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf1 (.A(n2), .Y(n3));
  INVx2_ASAP7_75t_R u_inv2 (.A(n3), .Y(n4));
  NOR2x1_ASAP7_75t_R u_nor1 (.A(n4), .B(a), .Y(n5));
  AND2x2_ASAP7_75t_L u_and1 (.A(n5), .B(b), .Y(n6));
  BUFx2_ASAP7_75t_L u_buf2 (.A(n6), .Y(n7));
  TIELOx1_ASAP7_75t_L u_tie (.L(low));
  assign y = n7;

  TAPCELL_ASAP7_75t_R u_tap1 ();
  TAPCELL_ASAP7_75t_R u_tap2 ();
  FILLER_ASAP7_75t_R u_fill1 ();
  DECAPx2_ASAP7_75t_R u_decap1 ();
  fakeram7_256x32 u_ram (.rd_out(rdata), .addr_in({low, low, low, low, low, low, low, low}), .we_in(low),
    .wd_in({32{low}}), .clk(a), .ce_in(low));
endmodule
