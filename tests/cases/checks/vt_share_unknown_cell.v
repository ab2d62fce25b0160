// ----------------------------------------------------------------------------
// vt_share_unknown_cell.v : netlist with a master outside the kit
// ----------------------------------------------------------------------------

module bromyard_lbt (data_in,
    data_out);
 input data_in;
 output data_out;

 wire net_0;

 BUFx2_ASAP7_75t_L u_buffer_0 (.A(data_in),
    .Y(net_0));
 BUFx2_ASAP7_75t_UL u_buffer_1 (.A(net_0),
    .Y(data_out));
endmodule
