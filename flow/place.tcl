# ----------------------------------------------------------------------------
# place.tcl : placement, scan stitching and port registers
# ----------------------------------------------------------------------------

set previous_stage pdn
source flow/load.tcl
set stage_dir $flow_build/place
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Global placement
# ============================================================================

# A first pass without the pins places the cells, the pins then move to the
# cells that they serve inside their regions, and a second pass follows.
set place_density 0.60
global_placement -skip_io -density $place_density

source flow/pins.tcl
place_pins -hor_layers M4 -ver_layers M5

global_placement -timing_driven -routability_driven -density $place_density

# ============================================================================
# Spare gates
# ============================================================================

source flow/spares.tcl
set spare_cells [add_spares gates]

# ============================================================================
# Scan chains
# ============================================================================

# The clock port that reaches a net, through clock gates and buffers
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flops by clock, with their locations
set domains [dict create core_clk {} axi_clk {}]
set roots [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![dict exists $roots $key]} {
    dict set roots $key [clock_root $clock_net]
  }
  set root [dict get $roots $key]
  if {![dict exists $domains $root]} {
    error "scan flop [$inst getName] is clocked from '$root', not core_clk or axi_clk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y]
}

# The 24 chains are shared between the clocks in proportion to their flops.
# A clock's flops are cut into vertical strips, one a chain, and each strip
# is walked from south to north in bands of 5.4 um, east and west in turn,
# so that the chain ends near the scan_out pins on the north edge.
set chain_count [llength [get_ports {scan_in[*]}]]
set chain_limit 450
set core_flops [llength [dict get $domains core_clk]]
set axi_flops  [llength [dict get $domains axi_clk]]
set axi_chains [expr {max(1, round(double($chain_count) * $axi_flops / ($core_flops + $axi_flops)))}]
dict set chains_of core_clk [expr {$chain_count - $axi_chains}]
dict set chains_of axi_clk  $axi_chains

set band [expr {round(5.4 * $dbu)}]
set chains {}
dict for {clock flops} $domains {
  set count [dict get $chains_of $clock]
  set per_chain [expr {int(ceil(double([llength $flops]) / $count))}]
  if {$per_chain > $chain_limit} {
    error "$clock needs $per_chain flops a chain, above $chain_limit"
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  for {set strip_index 0} {$strip_index < $count} {incr strip_index} {
    set first [expr {$strip_index * $total / $count}]
    set last  [expr {($strip_index + 1) * $total / $count - 1}]
    set ordered {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      lappend ordered [list $inst [expr {$row % 2 ? -$x : $x}] $row]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 2 $ordered]
    lappend chains [list $clock [lmap flop $ordered {lindex $flop 0}]]
  }
}
if {[llength $chains] != $chain_count} {
  error "built [llength $chains] chains for $chain_count scan ports"
}

# Stitching: scan_in -> SI, QN -> next SI, last QN -> buffer -> scan_out.
# The buffer beside the last flop keeps the wire to the pin off that flop's
# functional net.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set report [open $stage_dir/scan_chains.rpt w]
set index 0
foreach chain $chains {
  lassign $chain clock flops
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master "scan_out_${index}_buffer"]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_out_${index}_net"]
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[[lindex $flops end] getLocation]
  $buffer setPlacementStatus PLACED

  # The RTL ties scan_out low, so the tie cell goes with the old net
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }

  puts $report [format "%-12s %-9s %4d flops  %s .. %s" "chain $index" $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr index
}
close $report

# ============================================================================
# Spare flops
# ============================================================================

# Spare flops go in after stitching, so that the chains and their clock
# tracing never meet them
incr spare_cells [add_spares flops]

# ============================================================================
# Port buffers and port registers
# ============================================================================

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# The cells between a port and its register, and the register, are moved
# beside the pin, so that the short east and west budgets are spent on the
# wire outside the block. Detailed placement then legalizes them. An output
# register that also feeds logic inside stays where the placer put it, since
# moving it would lengthen those internal paths instead.
proc port_chain {net direction} {
  set found {}
  set shared 0
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {$direction eq "INPUT" && ![$iterm isInputSignal]} continue
      if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} continue
      if {[$master isSequential]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        lappend found $inst
        set pin [expr {$direction eq "INPUT" ? "Y" : "A"}]
        set next [[$inst findITerm $pin] getNet]
      }
    }
    if {$loads > 1} {
      set shared 1
    }
    set net $next
  }
  return [list $found $shared]
}

set core [$block getCoreArea]
set inset [expr {round(1.0 * $dbu)}]
set unregistered {}
set kept_inside {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(core_clk|axi_clk|scan_)} $name]} continue
  lassign [port_chain [$bterm getNet] [$bterm getIoType]] cells shared
  set registers 0
  foreach cell $cells {
    incr registers [[$cell getMaster] isSequential]
  }
  if {!$registers} {
    lappend unregistered $name
    continue
  }
  if {$shared && [$bterm getIoType] eq "OUTPUT"} {
    lappend kept_inside $name
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($pin_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($pin_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  foreach cell $cells {
    $cell setLocation $x $y
  }
}

# ============================================================================
# Electrical repair and detailed placement
# ============================================================================

# The func constraints hold scan_en at 0, and repair_design leaves a net
# under case analysis alone, so its fan-out of about 10,000 SE pins would
# stay one unbuffered net with a slew of hundreds of nanoseconds. The case
# is lifted for the electrical repair alone and set again after it.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose

# global_connect skips dont_touch cells, so the spare gates are released
# for it
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $stage_dir/$net.grid.rpt
}

# ============================================================================
# Timing
# ============================================================================

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $stage_dir/setup_paths.rpt
report_tns -digits 1 > $stage_dir/timing.rpt
report_wns -digits 1 >> $stage_dir/timing.rpt
report_design_area >> $stage_dir/timing.rpt

set report [open $stage_dir/ports.rpt w]
puts $report "ports without a port register: $unregistered"
puts $report "output registers that also feed logic inside: $kept_inside"
close $report

# Cell summary
set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 spares 0 LVT 0 RVT 0 SLVT 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  dict incr counts cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  regexp {_(L|R|SL)$} $name -> vt
  dict incr counts [dict get {L LVT R RVT SL SLVT} $vt]
  if {[string match spare_* [$inst getName]]} {
    dict incr counts spares
  } elseif {[string match SDFH* $name]} {
    dict incr counts flops
  }
  if {[string match ICG* $name]} { dict incr counts clock_gates }
  if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
}
set report [open $stage_dir/cells.rpt w]
dict for {key value} $counts {
  puts $report [format "%-12s %8d" $key $value]
}
puts $report [format "%-12s %8.1f um2" "cell area" $cell_area]
puts $report [format "%-12s %8.1f %%" "SLVT share" [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
close $report

# ============================================================================
# Database and checks
# ============================================================================

# A database that fails its checks is kept under another name, so that make
# does not take it for a finished stage.
write_db $stage_dir/bromyard_lbt.odb
check_setup -verbose -unconstrained_endpoints > $stage_dir/unconstrained.rpt
if {![check_setup -unconstrained_endpoints]} {
  file rename -force $stage_dir/bromyard_lbt.odb $stage_dir/bromyard_lbt.failed.odb
  error "unconstrained endpoints after placement, see $stage_dir/unconstrained.rpt"
}
