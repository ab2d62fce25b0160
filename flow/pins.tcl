# ----------------------------------------------------------------------------
# pins.tcl : pin regions by edge and interface
# ----------------------------------------------------------------------------

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set pin_dbu  [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set pin_width  [expr {[$die xMax] / double($pin_dbu)}]
set pin_height [expr {[$die yMax] / double($pin_dbu)}]

# West edge DFE samples and east edge MAC ports sit above the SRAM row
set sram_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax] / double($pin_dbu))}]
  }
}
set side_low  [expr {$sram_top + 5.0}]
set side_high [expr {$pin_height - 5.0}]
set_io_pin_constraint -pin_names [port_names {dfe_*}] -region left:$side_low-$side_high
set_io_pin_constraint -pin_names [port_names {mac_*}] -region right:$side_low-$side_high

# North edge, west to east: scan, AXI requests, clocks and resets, AXI
# responses, NAV link
set axi_inputs  {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
                 s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}
set axi_outputs {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp*
                 s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}
set clock_inputs {core_clk axi_clk core_rst_n axi_rst_n tick_1us}
foreach {patterns from to} [list \
  {scan_*}      0.03 0.20 \
  $axi_inputs   0.20 0.45 \
  $clock_inputs 0.45 0.55 \
  $axi_outputs  0.55 0.70 \
  {nav_*}       0.70 0.97 \
] {
  set region top:[expr {$from * $pin_width}]-[expr {$to * $pin_width}]
  set_io_pin_constraint -pin_names [port_names $patterns] -region $region
}
