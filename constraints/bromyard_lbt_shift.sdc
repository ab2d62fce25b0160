# ----------------------------------------------------------------------------
# bromyard_lbt_shift.sdc : scan shift mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# core_clk
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# axi_clk
# The tester runs both clocks at 100 MHz with rising edges aligned, so paths
# between the two clocks are timed as ordinary synchronous paths.
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks axi_clk]
set_clock_uncertainty -hold  8  [get_clocks axi_clk]

# ============================================================================
# Mode
# ============================================================================

# Every SDFH flop takes SI and every clock gate is held open while the chains
# shift.
set_case_analysis 1 [get_ports scan_en]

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

# core_clk ports
set core_inputs  [get_ports {dfe_valid dfe_i[*] dfe_q[*] core_rst_n tick_1us nav_valid nav_duration[*]
                             nav_channel[*] nav_bss mac_req_valid mac_req[*]}]
set core_outputs [get_ports {mac_grant[*] mac_class[*]}]
set_input_delay  {*}$core_outside -max 5000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# axi_clk ports
set axi_inputs  [get_ports {axi_rst_n s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*]
                            s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                            s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay  {*}$axi_outside -max 5000 $axi_inputs
set_input_delay  {*}$axi_outside -min 0    $axi_inputs
set_output_delay {*}$axi_outside -max 5000 $axi_outputs
set_output_delay {*}$axi_outside -min 0    $axi_outputs

# Scan ports
# A chain holds flops of one clock only, and which clock a scan port serves
# is chosen at stitching, so each scan port carries a budget to both clocks.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_outside -max 5000 $scan_inputs
set_input_delay  {*}$core_outside -min 0    $scan_inputs
set_input_delay  {*}$axi_outside  -max 5000 -add_delay $scan_inputs
set_input_delay  {*}$axi_outside  -min 0    -add_delay $scan_inputs
set_output_delay {*}$core_outside -max 5000 $scan_outputs
set_output_delay {*}$core_outside -min 0    $scan_outputs
set_output_delay {*}$axi_outside  -max 5000 -add_delay $scan_outputs
set_output_delay {*}$axi_outside  -min 0    -add_delay $scan_outputs
