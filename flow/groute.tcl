# ----------------------------------------------------------------------------
# groute.tcl : global route and its timing repair
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_build   $::env(FLOW_BUILD)
set stage_dir    $flow_build/groute
set sram_masters {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64}

# ============================================================================
# Libraries, slow and fast corners
# ============================================================================

source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140

define_corners ss ff
foreach corner {ss ff} {
  set suffix [string toupper $corner]
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                           SEQ 220123.lib SIMPLE 211120.lib.gz} {
    foreach vt {LVT RVT SLVT} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_$release
    }
  }
  foreach sram $sram_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$sram.lib
  }
}

# ============================================================================
# Database and constraints
# ============================================================================

read_db $flow_build/cts/bromyard_lbt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use [get_lib_cells {*SEQ_RVT*/* *SEQ_SLVT*/*}]

set ::clock_tree_built 1
utl::teeStringBegin
read_sdc constraints/bromyard_lbt_func.sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp {STA-\d+\] [^\n]* not found} $sdc_messages unmatched]} {
  error "constraint matches nothing: $unmatched"
}

source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Slack by corner, in ps, as {corner check worst total}
proc slack_table {} {
  set rows {}
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach {side check} {max setup min hold} {
      lappend rows [list $corner $check \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }
  return $rows
}

proc write_slack {file title} {
  puts $file $title
  foreach row [slack_table] {
    lassign $row corner check worst total
    puts $file [format "  %-3s %-6s worst %8.1f ps   total %10.1f ps" $corner $check $worst $total]
  }
}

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

# Repair on global-route parasitics, then legalize and reroute what changed
global_route -start_incremental

# Run 10's extraction put 16 long clock-gate enable nets up to 12% over the
# slew limit that global-route parasitics had met, so this repair keeps a
# fifth in hand.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt

estimate_parasitics -global_routing
write_slack $report "global route, repaired"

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
