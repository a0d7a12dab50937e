module rop_slice (clk, scan_en, d_in, d_out);
  input clk, scan_en;
  input [1:0] d_in;
  output d_out;
  wire q_in, n1, n2, n3, q_out, q_scan;
  DFFHQNx1_ASAP7_75t_R r_in (.CLK(clk), .D(d_in[0]), .QN(q_in));
  NAND2xp5_ASAP7_75t_R u_1 (.A(q_in), .B(d_in[1]), .Y(n1));
  INVx1_ASAP7_75t_R u_2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R u_3 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R r_out (.CLK(clk), .D(n3), .QN(q_out));
  SDFHx1_ASAP7_75t_R r_scan (.CLK(clk), .D(n3), .SE(scan_en), .SI(q_in), .QN(q_scan));
  BUFx2_ASAP7_75t_R u_out (.A(q_out), .Y(d_out));
endmodule
