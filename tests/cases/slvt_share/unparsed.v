// A behavioral statement that no netlist holds
module slvt_top (a, y);
  input a;
  output y;
  reg held;
  always @(a) held = a;
  BUFx2_ASAP7_75t_L u_buffer (.A(held), .Y(y));
endmodule
