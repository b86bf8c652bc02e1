// Layout netlist of the plan's test without r3
module gwd (clk, a, b, y, scan_en);
  input clk;
  input a;
  input b;
  input scan_en;
  output y;
  wire n1, n1_hold, n2, q1, q2, q3;
  SDFHx1_ASAP7_75t_R \r1$_DFF_P_ (.CLK(clk), .D(a), .SE(scan_en), .QN(q1));
  AND2x2_ASAP7_75t_R g1 (.A(q1), .B(b), .Y(n1));
  BUFx2_ASAP7_75t_R hold1 (.A(n1), .Y(n1_hold));
  SDFHx1_ASAP7_75t_R \r2$_DFF_P_ (.CLK(clk), .D(n1_hold), .SE(scan_en), .SI(q1), .QN(q2));
  INVx1_ASAP7_75t_R g2 (.A(a), .Y(n2));
  BUFx2_ASAP7_75t_R g3 (.A(q3), .Y(y));
endmodule
