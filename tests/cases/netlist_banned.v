// An AOI31 (three-input group) and a weakest-drive NAND2, both on the restricted list
module netlist_banned (a, b, c, d, y);
  input a;
  input b;
  input c;
  input d;
  output y;
  wire n1;
  AOI31xp67_ASAP7_75t_R u_aoi (.A1(a), .A2(b), .A3(c), .B(d), .Y(n1));
  NAND2xp33_ASAP7_75t_L u_nand (.A(n1), .B(a), .Y(y));
endmodule
