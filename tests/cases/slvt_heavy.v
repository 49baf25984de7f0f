// Three of four cells in SLVT; the Vt check must reject it
module slvt_heavy (input wire a, output wire y);
  wire n1;
  wire n2;
  wire n3;
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_second (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u_third (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u_fourth (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
