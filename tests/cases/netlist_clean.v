// Small clean netlist: RVT and LVT cells, one SLVT cell in five
module netlist_clean (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire q;
  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_L u_inv (.A(n1), .Y(n2));
  DFFHQNx2_ASAP7_75t_R \q_reg[0]  (.CLK(clk), .D(n2), .QN(q));
  BUFx3_ASAP7_75t_SL u_buf (.A(q), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
  cell_pair u_pair (.a(a));
endmodule

module cell_pair (a);
  input a;
  INVx2_ASAP7_75t_R u_first (.A(a));
endmodule
