// Two of three cells in SLVT, through a submodule instantiated twice
module slvt_leaf (a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_SL u_inverter (.A(a), .Y(y));
endmodule

module slvt_top (a, y);
  input a;
  output [1:0] y;
  wire between;
  BUFx2_ASAP7_75t_L u_buffer (.A(a), .Y(between));
  slvt_leaf u_first (.a(between), .y(y[0]));
  slvt_leaf u_second (.a(between), .y(y[1]));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
