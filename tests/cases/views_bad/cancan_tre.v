module cancan_tre (clk);
  input clk;
endmodule
