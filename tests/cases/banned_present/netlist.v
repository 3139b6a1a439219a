// Banned cells of the kit update
module banned_present (clk, a, b, c, q);
  input clk;
  input a;
  input b;
  input c;
  output q;
  wire sum;
  wire held;

  AO21x1_ASAP7_75t_R u_sum (.A1(a), .A2(b), .B(c), .Y(sum));
  DFFHQNx1_ASAP7_75t_SL u_hold (.CLK(clk), .D(sum), .QN(held));
  INVx2_ASAP7_75t_R u_out (.A(held), .Y(q));
endmodule
