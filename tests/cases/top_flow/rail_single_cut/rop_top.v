module rop_top (
  clk,
  rst_n,
  pclk,
  presetn,
  frag0_valid,
  frag0_data,
  frag0_ready,
  frag1_valid,
  frag1_data,
  frag1_ready,
  md_req_valid,
  md_req_ready,
  md_req_addr,
  md_rsp_valid,
  md_rsp_data,
  l2w_valid,
  l2w_addr,
  l2w_type,
  l2w_data,
  l2w_strb,
  l2w_last,
  l2w_credit,
  apb_psel,
  apb_penable,
  apb_pwrite,
  apb_paddr,
  apb_pwdata,
  apb_prdata,
  apb_pready,
  apb_pslverr,
  scan_mode,
  scan_en,
  scan_in,
  scan_out
);
  input clk;
  input rst_n;
  input pclk;
  input presetn;
  input frag0_valid;
  input [127:0] frag0_data;
  output frag0_ready;
  input frag1_valid;
  input [127:0] frag1_data;
  output frag1_ready;
  output md_req_valid;
  input md_req_ready;
  output [31:0] md_req_addr;
  input md_rsp_valid;
  input [63:0] md_rsp_data;
  output l2w_valid;
  output [31:0] l2w_addr;
  output l2w_type;
  output [255:0] l2w_data;
  output [31:0] l2w_strb;
  output l2w_last;
  input l2w_credit;
  input apb_psel;
  input apb_penable;
  input apb_pwrite;
  input [11:0] apb_paddr;
  input [31:0] apb_pwdata;
  output [31:0] apb_prdata;
  output apb_pready;
  output apb_pslverr;
  input scan_mode;
  input scan_en;
  input [71:0] scan_in;
  output [71:0] scan_out;

  rop_slice u_slice0 ();
  rop_slice u_slice1 ();
  rop_slice u_slice2 ();
  rop_slice u_slice3 ();
  fakeram7_256x34 u_tag_ram ();
  fakeram_256x64 u_data_ram0 ();
  fakeram_256x64 u_data_ram1 ();
  DFFHQNx2_ASAP7_75t_R u_plain_flop (
    .CLK(clk),
    .D(rst_n),
    .QN(frag0_ready)
  );
endmodule
