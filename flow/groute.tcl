# ----------------------------------------------------------------------------
# groute.tcl : global route and its timing repair
# ----------------------------------------------------------------------------

source flow/common.tcl
set stage_dir $flow_build/groute

# ============================================================================
# Libraries, database and constraints
# ============================================================================

read_libraries {ss ff}
read_db $flow_build/cts/bromyard_lbt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
restrict_cells
set ::clock_tree_built 1
read_constraints constraints/bromyard_lbt_func.sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set report [open $stage_dir/groute.rpt w]
fconfigure $report -buffering line

# ============================================================================
# Global route
# ============================================================================

# With the platform's 0.25 on every layer, the first global route used 41%
# of M2, 34% of M3 and 25% of M4 against 11% of M5 and under 8% above.
# M2 and M3 carry the pin access, so they are derated harder and the upper
# layers less, which moves the long nets up.
foreach {layer adjustment} {M2 0.50 M3 0.40 M4 0.30 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 30 -congestion_report_file $stage_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
write_slack $report "global route"

# Repair on global-route parasitics, then legalize and reroute what changed.
# Run 10's extraction put 16 long clock-gate enable nets up to 12% over the
# slew limit that global-route parasitics had met, so the repair keeps a
# fifth in hand. Setup keeps the clock-tree stage's margin of 10 ps for
# detailed routing. In run 14 legalization and the reroute left +2.9 ps of
# that margin, so a second round repairs on the legalized placement.
foreach round {1 2} {
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 10 -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair_$round.rpt

  estimate_parasitics -global_routing
  write_slack $report "global route, repair round $round"
}

# Detailed routing takes hours, so a layout that is far from closing stops
# here, before its database is written.
foreach row [slack_table] {
  lassign $row corner check worst total
  if {$worst < -50.0} {
    close $report
    error "$corner $check slack of [format %.1f $worst] ps after global route"
  }
}

close $report
write_db $stage_dir/bromyard_lbt.odb
