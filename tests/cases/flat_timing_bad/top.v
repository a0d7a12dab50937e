module rop_top (clk, slow_clk, scan_en, d, q);
  input clk, slow_clk, scan_en, d;
  output q;
  wire t_in, s0, s1, s2, s3, a, b, c, t_out, stray, t_scan;
  DFFHQNx1_ASAP7_75t_R r_in (.CLK(clk), .D(d), .QN(t_in));
  rop_slice u_slice0 (.clk(clk), .scan_en(scan_en), .d_in({t_in, t_in}), .d_out(s0));
  rop_slice u_slice1 (.clk(clk), .scan_en(scan_en), .d_in({t_in, t_in}), .d_out(s1));
  rop_slice u_slice2 (.clk(clk), .scan_en(scan_en), .d_in({t_in, t_in}), .d_out(s2));
  rop_slice u_slice3 (.clk(clk), .scan_en(scan_en), .d_in({t_in, t_in}), .d_out(s3));
  AND2x2_ASAP7_75t_R u_a (.A(s0), .B(s1), .Y(a));
  AND2x2_ASAP7_75t_R u_b (.A(s2), .B(s3), .Y(b));
  AND2x2_ASAP7_75t_R u_c (.A(a), .B(b), .Y(c));
  DFFHQNx1_ASAP7_75t_R r_out (.CLK(clk), .D(c), .QN(t_out));
  DFFHQNx1_ASAP7_75t_R r_stray (.CLK(slow_clk), .D(t_out), .QN(stray));
  SDFHx1_ASAP7_75t_R r_scan (.CLK(clk), .D(d), .SE(scan_en), .SI(t_in), .QN(t_scan));
  BUFx2_ASAP7_75t_R u_q (.A(stray), .Y(q));
endmodule
