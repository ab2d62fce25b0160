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

# Global routes cannot serve as the estimate for nets that the repairs
# change. The first ECO on run 10's database stopped with RSZ-0074 where a
# repair buffer's guide reached only one of its two pins, and after a new
# global route of every net the global-route estimate stopped the same way
# on another net. Those nets get placement estimates, and the others keep
# the routing stage's extraction (with the sign-off resistances), read over
# the estimate. Without an estimate the repairs cannot buffer (EST-0027).
estimate_parasitics -placement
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
fconfigure $report -buffering line
write_slack $report "routed, extracted"

# ============================================================================
# Connections before repair
# ============================================================================

# Each net's pins and each cell's master and place, to find afterwards
# every net whose wiring no longer matches its connections
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# The three Vt flavours of a cell share one footprint and pin layout, so a
# Vt swap leaves the cell's wiring valid.
proc cell_state {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
  return "$footprint [$inst getLocation] [$inst getOrient]"
}

set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
set cells_before {}
set masters_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# ============================================================================
# Timing repair on the routed parasitics
# ============================================================================

# Vt swaps first, since they need no new wiring. Pin swaps change
# connections without changing the cell, so they are left out throughout.
# The swaps run inside an incremental global route, without which they
# crashed on run 10's database. The other repairs run outside it: inside
# it they estimate the nets that they change from the routed database's
# guides, and stopped with RSZ-0074 there.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -skip_pin_swap -verbose
global_route -end_incremental
write_slack $report "after Vt swaps"

# The incremental route leaves global routes as the estimate of changed
# nets, so the placement estimate and the extraction are set up again.
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $flow_build/route/bromyard_lbt.spef
}

# The parasitics are the extraction's, so the repair keeps only a small
# margin, and a layout without violations goes through unchanged.
set cells_count [llength [$block getInsts]]
repair_design -slew_margin 3 -cap_margin 3 -verbose
puts $report "repair_design added [expr {[llength [$block getInsts]] - $cells_count}] cells"
repair_timing -setup -repair_tns 100 -skip_pin_swap -verbose
repair_timing -hold -hold_margin 0 -skip_pin_swap -verbose
write_slack $report "repaired, extraction and placement estimates"

# ============================================================================
# Legalization of the new and changed cells
# ============================================================================

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    dict set changed $name $inst
  }
}
set swapped 0
dict for {name master} $masters_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master && ![dict exists $changed $name]} {
    incr swapped
  }
}
puts $report "cells with a new Vt only: $swapped, cells added or resized: [dict size $changed]"

# Only the new and resized cells move, so that the rest of the routing stays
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

# ============================================================================
# Incremental routing
# ============================================================================

# A net is routed again when its pins changed or a cell on it moved or was
# resized. Removed buffers leave merged nets whose pins changed.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    dict set moved $name 1
  }
}
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
    continue
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $moved [[$iterm getInst] getName]]} {
      dict set touched $name $net
      break
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "cells moved or new: [dict size $moved], nets routed again: [dict size $touched]"

# With no cell changed, the routing stands as the routing stage left it
if {[dict size $touched] == 0} {
  puts $report "no net changed, routing kept"
} else {
  # A global route of every net gives the new and changed nets their guides
  foreach {layer adjustment} {M2 0.50 M3 0.40 M4 0.30 M5 0.15 M6 0.15 M7 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 30 -congestion_report_file $stage_dir/congestion.rpt
  write_db $stage_dir/bromyard_lbt_unrouted.odb

  # The router computes pin access again for every cell, and on run 10's
  # database it found a pin of an unchanged net without an access point
  # (DRT-1231), which stops it. That net's wires are then removed and the
  # router runs again, at most three times.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $stage_dir/drc.rpt -output_maze $stage_dir/maze.log -verbose 1
    } message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt == 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
      error "detailed route, attempt $attempt: $message"
    }
    set iterm [$block findITerm [string map {\\ {}} $pin]]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm $pin]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "detailed route, attempt $attempt: no net found for pin $pin"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $report "detailed route, attempt $attempt: DRT-1231 on $pin, net [$net getName] routed again"
  }
}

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

report_check_types -max_slew -max_capacitance -violators -scenes ss > $stage_dir/electrical_ss.rpt
close $report

report_checks -path_delay max -scenes ss -group_path_count 20 -digits 1 > $stage_dir/setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -digits 1 > $stage_dir/hold_ff.rpt
