// Partition stand-in for the port register skew self-test

module skew_block (clk, rst_n, enable, d, q);
  input clk;
  input rst_n;
  input enable;
  input d;
  output q;
  wire capture_n;
  wire launch_n;
  wire late_1;
  wire late_2;
  wire late_3;
  wire late_4;
  wire late_5;
  wire late_6;
  wire toggle_d;
  wire toggle_n;

  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk), .D(d), .QN(capture_n));
  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(capture_n), .QN(launch_n));
  INVx1_ASAP7_75t_R u_out (.A(launch_n), .Y(q));

  // Internal register on a late clock, reached only from the reset and a tied pin
  BUFx2_ASAP7_75t_R u_late_1 (.A(clk), .Y(late_1));
  BUFx2_ASAP7_75t_R u_late_2 (.A(late_1), .Y(late_2));
  BUFx2_ASAP7_75t_R u_late_3 (.A(late_2), .Y(late_3));
  BUFx2_ASAP7_75t_R u_late_4 (.A(late_3), .Y(late_4));
  BUFx2_ASAP7_75t_R u_late_5 (.A(late_4), .Y(late_5));
  BUFx2_ASAP7_75t_R u_late_6 (.A(late_5), .Y(late_6));
  AND3x1_ASAP7_75t_R u_hold (.A(toggle_n), .B(rst_n), .C(enable), .Y(toggle_d));
  DFFHQNx1_ASAP7_75t_R u_toggle (.CLK(late_6), .D(toggle_d), .QN(toggle_n));
endmodule
