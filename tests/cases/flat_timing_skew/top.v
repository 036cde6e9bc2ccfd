// Input register of the top on a late clock

module skew_top (clk_core, clk_apb, rst_n, d, q, apb_d, apb_q);
  input clk_core;
  input clk_apb;
  input rst_n;
  input d;
  output q;
  input apb_d;
  output apb_q;
  wire late_1;
  wire late_2;
  wire late_3;
  wire late_4;
  wire late_5;
  wire core_late;
  wire tied;
  wire input_n;
  wire link;
  wire block_q;
  wire output_n;
  wire apb_n;

  BUFx2_ASAP7_75t_R u_late_1 (.A(clk_core), .Y(late_1));
  BUFx2_ASAP7_75t_R u_late_2 (.A(late_1), .Y(late_2));
  BUFx2_ASAP7_75t_R u_late_3 (.A(late_2), .Y(late_3));
  BUFx2_ASAP7_75t_R u_late_4 (.A(late_3), .Y(late_4));
  BUFx2_ASAP7_75t_R u_late_5 (.A(late_4), .Y(late_5));
  BUFx2_ASAP7_75t_R u_late_6 (.A(late_5), .Y(core_late));
  TIEHIx1_ASAP7_75t_R u_tie (.H(tied));

  DFFHQNx1_ASAP7_75t_R u_input (.CLK(core_late), .D(d), .QN(input_n));
  skew_block u_block0 (.clk(clk_core), .rst_n(rst_n), .enable(tied), .d(input_n), .q(link));
  skew_block u_block1 (.clk(clk_core), .rst_n(rst_n), .enable(tied), .d(link), .q(block_q));
  DFFHQNx1_ASAP7_75t_R u_output (.CLK(clk_core), .D(block_q), .QN(output_n));
  INVx1_ASAP7_75t_R u_q (.A(output_n), .Y(q));

  DFFHQNx1_ASAP7_75t_R u_apb (.CLK(clk_apb), .D(apb_d), .QN(apb_n));
  INVx1_ASAP7_75t_R u_apb_q (.A(apb_n), .Y(apb_q));
endmodule
