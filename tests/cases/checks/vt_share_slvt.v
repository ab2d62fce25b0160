// ----------------------------------------------------------------------------
// vt_share_slvt.v : netlist with half of its cells SLVT
// ----------------------------------------------------------------------------

module bromyard_lbt (core_clk,
    data_in,
    data_out);
 input core_clk;
 input data_in;
 output data_out;

 wire net_0;
 wire net_1;
 wire net_2;

 INVx1_ASAP7_75t_SL u_inverter_0 (.A(data_in),
    .Y(net_0));
 INVx1_ASAP7_75t_SL u_inverter_1 (.A(net_0),
    .Y(net_1));
 BUFx2_ASAP7_75t_L u_buffer_0 (.A(net_1),
    .Y(net_2));
 BUFx2_ASAP7_75t_R u_buffer_1 (.A(net_2),
    .Y(data_out));
 TAPCELL_ASAP7_75t_L u_tap_0 ();
 TAPCELL_ASAP7_75t_L u_tap_1 ();
endmodule
