# ----------------------------------------------------------------------------
# load.tcl : libraries, database and constraints of a stage
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_build   $::env(FLOW_BUILD)
set sram_masters {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64}

# ============================================================================
# Slow corner libraries
# ============================================================================

source $platform_dir/liberty_suppressions.tcl
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach sram $sram_masters {
  read_liberty $platform_dir/lib/NLDM/$sram.lib
}

# ============================================================================
# Database and constraints
# ============================================================================

read_db $flow_build/$previous_stage/bromyard_lbt.odb
set block [ord::get_db_block]

# Flops, latches and clock gates stay LVT when repair resizes them
set_dont_use [get_lib_cells {asap7sc7p5t_SEQ_RVT_SS_nldm_220123/* asap7sc7p5t_SEQ_SLVT_SS_nldm_220123/*}]

# A constraint whose object is missing only draws a warning, so the messages
# of read_sdc are kept and any such warning stops the stage.
utl::teeStringBegin
read_sdc constraints/bromyard_lbt_func.sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp {STA-\d+\] [^\n]* not found} $sdc_messages unmatched]} {
  error "constraint matches nothing: $unmatched"
}

# ============================================================================
# Parasitics
# ============================================================================

source $platform_dir/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the grid
# checks, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
