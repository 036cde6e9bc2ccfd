// Two partition copies with a late clock at the second

module case_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire link;
  wire late_1;
  wire late_2;
  wire late_3;
  wire late_4;
  wire late_5;
  wire late_6;

  case_block u_block0 (.clk(clk), .d(d), .q(link));
  BUFx2_ASAP7_75t_R u_late_1 (.A(clk), .Y(late_1));
  BUFx2_ASAP7_75t_R u_late_2 (.A(late_1), .Y(late_2));
  BUFx2_ASAP7_75t_R u_late_3 (.A(late_2), .Y(late_3));
  BUFx2_ASAP7_75t_R u_late_4 (.A(late_3), .Y(late_4));
  BUFx2_ASAP7_75t_R u_late_5 (.A(late_4), .Y(late_5));
  BUFx2_ASAP7_75t_R u_late_6 (.A(late_5), .Y(late_6));
  case_block u_block1 (.clk(late_6), .d(link), .q(q));
endmodule
