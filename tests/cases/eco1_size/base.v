// Base netlist of a small arbiter: two flops, three gates and one hold buffer
module arb (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1, n2, n3, n4, n5, n6;
  SDFHx1_ASAP7_75t_L \u_arb/count_0 (.CLK(clk), .D(a), .SE(a), .SI(a), .QN(n1));
  SDFHx1_ASAP7_75t_L \u_arb/count_1 (.CLK(clk), .D(a), .SE(a), .SI(a), .QN(n2));
  AND2x2_ASAP7_75t_L \u_arb/_10_ (.A(a), .Y(n3));
  AO21x1_ASAP7_75t_L \u_arb/_11_ (.A(a), .Y(n4));
  INVx1_ASAP7_75t_L \u_arb/_12_ (.A(a), .Y(n5));
  BUFx2_ASAP7_75t_L hold100 (.A(a), .Y(n6));
  assign y = n6;
endmodule
