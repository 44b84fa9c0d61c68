// Hand-mapped eq_case with a scan flop whose chain is held off by scan_en
module eq_case (clk, rst_n, scan_en, scan_in, enable, d, q, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  input enable;
  input d;
  output q;
  output scan_out;
  wire enable_n;
  wire take_d;
  wire hold_q;
  wire next;
  wire next_reset;
  wire q_n;
  INVx1_ASAP7_75t_R u_enable_n (.A(enable), .Y(enable_n));
  NAND2xp5_ASAP7_75t_R u_take_d (.A(enable), .B(d), .Y(take_d));
  NAND2xp5_ASAP7_75t_R u_hold_q (.A(enable_n), .B(q), .Y(hold_q));
  NAND2xp5_ASAP7_75t_R u_next (.A(take_d), .B(hold_q), .Y(next));
  AND2x4_ASAP7_75t_R u_reset (.A(next), .B(rst_n), .Y(next_reset));
  SDFHx2_ASAP7_75t_R \q_reg  (.CLK(clk), .D(next_reset), .SE(scan_en), .SI(scan_in), .QN(q_n));
  INVx1_ASAP7_75t_R u_q (.A(q_n), .Y(q));
  INVx1_ASAP7_75t_R u_scan_out (.A(q_n), .Y(scan_out));
  TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
