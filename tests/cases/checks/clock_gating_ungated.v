// ----------------------------------------------------------------------------
// clock_gating_ungated.v : netlist with two of three flops ungated
// ----------------------------------------------------------------------------

module bromyard_lbt (axi_clk,
    core_clk,
    enable,
    scan_en,
    data_in,
    data_out);
 input axi_clk;
 input core_clk;
 input enable;
 input scan_en;
 input data_in;
 output data_out;

 wire gated_clk;
 wire axi_clk_buffered;
 wire net_0;
 wire net_1;

 ICGx1_ASAP7_75t_L u_gate (.CLK(core_clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L \u_unit.gated_q  (.CLK(gated_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(data_in),
    .QN(net_0));
 SDFHx1_ASAP7_75t_L \u_unit.plain_q  (.CLK(core_clk),
    .D(net_0),
    .SE(scan_en),
    .SI(net_0),
    .QN(net_1));
 BUFx2_ASAP7_75t_L u_clock_buffer (.A(axi_clk),
    .Y(axi_clk_buffered));
 SDFHx1_ASAP7_75t_L \u_other.plain_q  (.CLK(axi_clk_buffered),
    .D(net_1),
    .SE(scan_en),
    .SI(net_1),
    .QN(data_out));
endmodule
