// ----------------------------------------------------------------------------
// scan_unstitched.v : scan flops present, chains not stitched
// ----------------------------------------------------------------------------

module bromyard_lbt (axi_clk,
    axi_rst_n,
    core_clk,
    core_rst_n,
    dfe_valid,
    mac_req_valid,
    nav_bss,
    nav_valid,
    s_axi_arready,
    s_axi_arvalid,
    s_axi_awready,
    s_axi_awvalid,
    s_axi_bready,
    s_axi_bvalid,
    s_axi_rready,
    s_axi_rvalid,
    s_axi_wready,
    s_axi_wvalid,
    scan_en,
    tick_1us,
    dfe_i,
    dfe_q,
    mac_class,
    mac_grant,
    mac_req,
    nav_channel,
    nav_duration,
    s_axi_araddr,
    s_axi_awaddr,
    s_axi_bresp,
    s_axi_rdata,
    s_axi_rresp,
    s_axi_wdata,
    s_axi_wstrb,
    scan_in,
    scan_out);
 input axi_clk;
 input axi_rst_n;
 input core_clk;
 input core_rst_n;
 input dfe_valid;
 input mac_req_valid;
 input nav_bss;
 input nav_valid;
 output s_axi_arready;
 input s_axi_arvalid;
 output s_axi_awready;
 input s_axi_awvalid;
 input s_axi_bready;
 output s_axi_bvalid;
 input s_axi_rready;
 output s_axi_rvalid;
 output s_axi_wready;
 input s_axi_wvalid;
 input scan_en;
 input tick_1us;
 input [11:0] dfe_i;
 input [11:0] dfe_q;
 output [31:0] mac_class;
 output [15:0] mac_grant;
 input [31:0] mac_req;
 input [3:0] nav_channel;
 input [15:0] nav_duration;
 input [11:0] s_axi_araddr;
 input [11:0] s_axi_awaddr;
 output [1:0] s_axi_bresp;
 output [31:0] s_axi_rdata;
 output [1:0] s_axi_rresp;
 input [31:0] s_axi_wdata;
 input [3:0] s_axi_wstrb;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire flop_0;
 wire flop_1;
 wire tie_low;

 TIELOx1_ASAP7_75t_L u_tie (.L(tie_low));
 SDFHx1_ASAP7_75t_L \u_unit.data_q[0]  (.CLK(core_clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(tie_low),
    .QN(flop_0));
 SDFHx1_ASAP7_75t_L \u_unit.data_q[1]  (.CLK(core_clk),
    .D(flop_0),
    .SE(scan_en),
    .SI(tie_low),
    .QN(flop_1));
 TIELOx1_ASAP7_75t_L u_scan_tie_0 (.L(scan_out[0]));
 TIELOx1_ASAP7_75t_L u_scan_tie_1 (.L(scan_out[1]));
endmodule
