# ----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis with inferred clock gates
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ============================================================================
# Generic synthesis
# ============================================================================

set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print

# ============================================================================
# Clock gates
# ============================================================================

# Register groups that share an enable get an ICG. The gate's test enable is
# joined to scan_en, because a gate held closed would stop its flops in shift.
set icg_cell ICGx1_ASAP7_75t_L
select -set instantiated_gates t:$icg_cell
clockgate -pos $icg_cell ENA:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list t:$icg_cell @instantiated_gates %d] {
  connect -port [lindex [split $gate /] end] SE scan_en
}
yosys cd

# Gate count
set inferred_gates [llength [tee -q -s result.string select -list t:$icg_cell @instantiated_gates %d]]
set report [open $::env(REPORTS_DIR)/synth_clock_gates.txt w]
puts $report "instantiated [llength [tee -q -s result.string select -list @instantiated_gates]]"
puts $report "inferred     $inferred_gates"
close $report

# ============================================================================
# Register names
# ============================================================================

# Each flop takes the name of the register that it holds, which equivalence
# checking and the scan stitcher match on.
yosys rename -wire
opt -purge

# ============================================================================
# Mapping
# ============================================================================

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ============================================================================
# Reports and netlist
# ============================================================================

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
