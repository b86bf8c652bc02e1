// Released netlist of the plan's test: r2 takes a AND b, r3 takes NOT a
module gwd (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1, n2, q1, q2, q3;
  DFFHQNx1_ASAP7_75t_R \r1$_DFF_P_ (.CLK(clk), .D(a), .QN(q1));
  AND2x2_ASAP7_75t_R g1 (.A(q1), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_R \r2$_DFF_P_ (.CLK(clk), .D(n1), .QN(q2));
  INVx1_ASAP7_75t_R g2 (.A(a), .Y(n2));
  DFFHQNx1_ASAP7_75t_R \r3$_DFF_P_ (.CLK(clk), .D(n2), .QN(q3));
  BUFx2_ASAP7_75t_R g3 (.A(q3), .Y(y));
endmodule
