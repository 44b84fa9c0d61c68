// A behavioural statement, which no structural netlist holds
module netlist_garbled (a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(y));
  always @(a) y = a;
endmodule
