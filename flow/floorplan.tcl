# ----------------------------------------------------------------------------
# floorplan.tcl : scan flops, outline, SRAM row, pins and taps
# ----------------------------------------------------------------------------

set previous_stage synth
source flow/load.tcl
set stage_dir $flow_build/floorplan
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Scan flops
# ============================================================================

# Each DFFHQN flop is replaced by an SDFHx1 of the same name and nets, with
# SE on scan_en. SI stays open until the chains are stitched after placement.
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net in the netlist"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr scan_flops
}

set other_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
    lappend other_flops [$inst getName]
  }
}
if {[llength $other_flops]} {
  error "flops without a scan equivalent: [lrange $other_flops 0 9]"
}

# ============================================================================
# Tie cells
# ============================================================================

foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# ============================================================================
# Outline
# ============================================================================

# The outline is fixed at the RTL freeze: the die that the 54% rule gave on
# the netlist of run 7, with every flop at scan-flop area. Later netlists
# keep it, whatever utilization they reach. The margin of 2.16 um keeps
# both the rows (0.27 um) and the SRAM pins on the M4 tracks (0.048 um) on
# grid.
set die_width  188.325
set die_height 125.550
set margin     2.16

# Cell and SRAM area, for the report
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Signals route on M2 to M7, clocks from M4, and M8 and M9 carry supply only
set_routing_layers -signal M2-M7 -clock M4-M7

set core [$block getCoreArea]
set core_xl [expr {[$core xMin] / double($dbu)}]
set core_yl [expr {[$core yMin] / double($dbu)}]
set core_xh [expr {[$core xMax] / double($dbu)}]
set core_yh [expr {[$core yMax] / double($dbu)}]

# ============================================================================
# SRAM row
# ============================================================================

# The seven SRAMs sit on the south edge of the core, west to east in data
# flow order. Every pin is on the west edge (M4), so R0 faces the pins to a
# routing channel on the west side of each macro. The channels share the
# width that the macros leave, and each macro keeps a 2.16 um halo.
set sram_halo 2.16
set sram_row {}
foreach {master stem count} {
  fakeregfile_128x64 u_lag16_mem 2
  fakeram_256x64     u_lag64_mem 4
  fakeregfile_64x64  u_nav_mem   1
} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    error "expected $count $master, found [llength $names]"
  }
  foreach name [lsort -dictionary $names] {
    if {![string match *${stem}* $name]} {
      error "$master instance $name is not one of $stem"
    }
    lappend sram_row [$block findInst $name]
  }
}

set row_width 0.0
foreach sram $sram_row {
  set row_width [expr {$row_width + [[$sram getMaster] getWidth] / double($dbu)}]
}
set channel [expr {($core_xh - $core_xl - $row_width - $sram_halo) / [llength $sram_row]}]
if {$channel < 3 * $sram_halo} {
  error "SRAM channels of [format %.2f $channel] um leave no room beside the halos"
}

set site_width 0.054
set x $core_xl
foreach sram $sram_row {
  set x [expr {$core_xl + floor(($x + $channel - $core_xl) / $site_width + 1e-6) * $site_width}]
  place_macro -macro_name [$sram getName] -location [list $x $core_yl] -orientation R0
  $sram setPlacementStatus FIRM

  set box [$sram getBBox]
  set halo [expr {round($sram_halo * $dbu)}]
  odb::dbBox_create $sram $halo $halo $halo $halo

  # The channel takes buffers from timing repair but no logic from the
  # global placer, which would crowd the routes into the pins.
  set channel_xl [expr {[$box xMin] - round(($channel - $sram_halo) * $dbu)}]
  set blockage [odb::dbBlockage_create $block $channel_xl [$box yMin] [expr {[$box xMin] - $halo}] [expr {[$box yMax] + $halo}]]
  $blockage setSoft

  set x [expr {[$box xMax] / double($dbu)}]
}

# ============================================================================
# Pins
# ============================================================================

# Pins are placed again once the cells that they serve are placed
source flow/pins.tcl
place_pins -hor_layers M4 -ver_layers M5

# ============================================================================
# Taps
# ============================================================================

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# ============================================================================
# Database and report
# ============================================================================

write_db $stage_dir/bromyard_lbt.odb

set report [open $stage_dir/floorplan.rpt w]
puts $report [format "%-22s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-22s %10.3f x %.3f um" "core" [expr {$core_xh - $core_xl}] [expr {$core_yh - $core_yl}]]
puts $report [format "%-22s %10.1f um2" "cell area" $cell_area]
puts $report [format "%-22s %10.1f um2" "SRAM area" $macro_area]
puts $report [format "%-22s %10.2f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / (($core_xh - $core_xl) * ($core_yh - $core_yl))}]]
puts $report [format "%-22s %10d" "scan flops" $scan_flops]
puts $report [format "%-22s %10.2f um" "SRAM channel" $channel]
close $report
