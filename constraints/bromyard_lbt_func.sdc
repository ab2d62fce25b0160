# ----------------------------------------------------------------------------
# bromyard_lbt_func.sdc : functional mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# core_clk
create_clock -name core_clk -period 1000 -waveform {0 500} [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# axi_clk
# The chip clock controller divides core_clk by two with rising edges aligned,
# so paths between the two clocks are timed as ordinary synchronous paths.
create_clock -name axi_clk -period 2000 -waveform {0 1000} [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks axi_clk]
set_clock_uncertainty -hold  8  [get_clocks axi_clk]

# ============================================================================
# Mode
# ============================================================================

# Scan shift is off in functional operation, so every SDFH flop captures D
# and every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAM macros
# The SRAM views are characterized at the typical corner only, so they carry
# a wider derate at every corner.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside  [at_mean_arrival axi_clk]

# West edge, DFE samples
set dfe_inputs [get_ports {dfe_valid dfe_i[*] dfe_q[*]}]
set_input_delay {*}$core_outside -max 450 $dfe_inputs
set_input_delay {*}$core_outside -min 0   $dfe_inputs

# North edge, resets, timebase and NAV link
set nav_inputs [get_ports {core_rst_n tick_1us nav_valid nav_duration[*] nav_channel[*] nav_bss}]
set_input_delay {*}$core_outside -max 500 $nav_inputs
set_input_delay {*}$core_outside -min 0   $nav_inputs

set_input_delay {*}$axi_outside -max 500 [get_ports axi_rst_n]
set_input_delay {*}$axi_outside -min 0   [get_ports axi_rst_n]

# North edge, AXI4-Lite
set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                            s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                            s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay  {*}$axi_outside -max 900 $axi_inputs
set_input_delay  {*}$axi_outside -min 0   $axi_inputs
set_output_delay {*}$axi_outside -max 900 $axi_outputs
set_output_delay {*}$axi_outside -min 0   $axi_outputs

# North edge, scan
# A chain holds flops of one clock only, and which clock a scan port serves
# is chosen at stitching, so each scan port carries a budget to both clocks.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_outside -max 500 $scan_inputs
set_input_delay  {*}$core_outside -min 0   $scan_inputs
set_input_delay  {*}$axi_outside  -max 500 -add_delay $scan_inputs
set_input_delay  {*}$axi_outside  -min 0   -add_delay $scan_inputs
set_output_delay {*}$core_outside -max 500 $scan_outputs
set_output_delay {*}$core_outside -min 0   $scan_outputs
set_output_delay {*}$axi_outside  -max 500 -add_delay $scan_outputs
set_output_delay {*}$axi_outside  -min 0   -add_delay $scan_outputs

# East edge, MAC slot scheduler
set mac_inputs  [get_ports {mac_req_valid mac_req[*]}]
set mac_outputs [get_ports {mac_grant[*] mac_class[*]}]
set_input_delay  {*}$core_outside -max 650 $mac_inputs
set_input_delay  {*}$core_outside -min 0   $mac_inputs
set_output_delay {*}$core_outside -max 650 $mac_outputs
set_output_delay {*}$core_outside -min 0   $mac_outputs
