// Partition stand-in for the flat timing self-test

module case_block (clk, d, q);
  input clk;
  input d;
  output q;
  wire q_n;

  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d), .QN(q_n));
  INVx1_ASAP7_75t_R u_out (.A(q_n), .Y(q));
endmodule
