module warp_lane (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  NAND2xp5_ASAP7_75t_SL u_0 (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_2 (.A(n2), .Y(n3));
  BUFx4_ASAP7_75t_L u_3 (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_R tap_0 ();
  FILLER_ASAP7_75t_R fill_0 ();
endmodule
