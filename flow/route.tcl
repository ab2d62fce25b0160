# ----------------------------------------------------------------------------
# route.tcl : detailed routing on the global route, extracted timing
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_build   $::env(FLOW_BUILD)
set stage_dir    $flow_build/route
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

read_db $flow_build/groute/bromyard_lbt.odb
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
