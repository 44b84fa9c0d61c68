// Two SLVT cells of five: 40% against the 28% limit
module netlist_slvt_over (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R u_inv2 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R u_inv3 (.A(n3), .Y(n4));
  BUFx3_ASAP7_75t_L u_buf (.A(n4), .Y(y));
endmodule
