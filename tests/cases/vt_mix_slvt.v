// Cell mix with four SLVT cells of ten
module vt_mix_case (a, y);
  input a;
  output y;
  wire [8:0] n;
  INVx1_ASAP7_75t_SL u0 (.A(a), .Y(n[0]));
  INVx1_ASAP7_75t_SL u1 (.A(n[0]), .Y(n[1]));
  BUFx2_ASAP7_75t_SL u2 (.A(n[1]), .Y(n[2]));
  BUFx2_ASAP7_75t_SL u3 (.A(n[2]), .Y(n[3]));
  BUFx2_ASAP7_75t_L u4 (.A(n[3]), .Y(n[4]));
  BUFx2_ASAP7_75t_R u5 (.A(n[4]), .Y(n[5]));
  BUFx2_ASAP7_75t_R u6 (.A(n[5]), .Y(n[6]));
  BUFx2_ASAP7_75t_R u7 (.A(n[6]), .Y(n[7]));
  BUFx2_ASAP7_75t_R u8 (.A(n[7]), .Y(n[8]));
  BUFx2_ASAP7_75t_R u9 (.A(n[8]), .Y(y));
  TAPCELL_ASAP7_75t_R tap ();
endmodule
