# ----------------------------------------------------------------------------
# route.tcl : detailed routing on the global route, extracted timing
# ----------------------------------------------------------------------------

source flow/common.tcl
set stage_dir $flow_build/route

# ============================================================================
# Libraries, database and constraints
# ============================================================================

read_libraries {ss ff}
read_db $flow_build/groute/bromyard_lbt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
restrict_cells
set ::clock_tree_built 1
read_constraints constraints/bromyard_lbt_func.sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set report [open $stage_dir/route.rpt w]
fconfigure $report -buffering line

# ============================================================================
# Antennas
# ============================================================================

# The checker builds a graph of every net even where no layer has a rule,
# which took over 20 minutes here. The ASAP7 technology LEF and the cell
# LEFs state no antenna rules, so the check runs only if a layer has one.
set antenna_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    lappend antenna_layers [$layer getName]
  }
}
if {[llength $antenna_layers]} {
  check_antennas -report_file $stage_dir/antenna.rpt
} else {
  puts $report "no antenna rules in the technology, antenna check not run"
}

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $stage_dir/drc.rpt -output_maze $stage_dir/maze.log \
  -drc_report_iter_step 5 -verbose 1

write_db $stage_dir/bromyard_lbt.odb

# ============================================================================
# Extraction and timing
# ============================================================================

# Ohms a square and a cut, as the sign-off extraction sets them. The routed
# database is already written, so the change stays in this session.
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401
                      M8 0.401 M9 0.401 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8
                      V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/bromyard_lbt.spef
foreach corner {ss ff} {
  read_spef -corner $corner $stage_dir/bromyard_lbt.spef
}

write_slack $report "detailed route, extracted"
close $report

report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $stage_dir/setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $stage_dir/hold_ff.rpt
report_checks -path_delay min -scenes ss -group_path_count 20 -digits 1 > $stage_dir/hold_ss.rpt
