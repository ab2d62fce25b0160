# ----------------------------------------------------------------------------
# eco.tcl : timing ECO on the routed database
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_build   $::env(FLOW_BUILD)
set stage_dir    $flow_build/eco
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
# Database, constraints and parasitics
# ============================================================================

read_db $flow_build/route/bromyard_lbt.odb
set block [ord::get_db_block]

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

# The routing stage's extraction, with the sign-off resistances
foreach corner {ss ff} {
  read_spef -corner $corner $flow_build/route/bromyard_lbt.spef
}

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

set report [open $stage_dir/eco.rpt w]
write_slack $report "routed, extracted"

set violations 0
foreach row [slack_table] {
  if {[lindex $row 2] < 0.0} {
    incr violations
  }
}
if {!$violations} {
  puts $report "no violations, no ECO"
  close $report
  exit
}

# ============================================================================
# Repair
# ============================================================================

# Cells as they stand, to find what the repair adds or resizes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  }
}
puts $report "cells added or resized: [dict size $changed]"

# Only the new and resized cells are legalized, so that the rest of the
# routing stays as it is.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net on a changed cell are removed and routed again
set touched {}
foreach inst [dict values $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "nets routed again: [dict size $touched]"

global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
detailed_route -output_drc $stage_dir/drc.rpt -output_maze $stage_dir/maze.log -verbose 1

# ============================================================================
# Fill, supplies and database
# ============================================================================

filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
write_db $stage_dir/bromyard_lbt.odb

# ============================================================================
# Extraction and timing
# ============================================================================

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

write_slack $report "after ECO, extracted"
close $report

report_checks -path_delay max -scenes ss -group_path_count 20 -digits 1 > $stage_dir/setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -digits 1 > $stage_dir/hold_ff.rpt
