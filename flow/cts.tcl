# ----------------------------------------------------------------------------
# cts.tcl : clock trees, SRAM clocks and timing repair
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_build   $::env(FLOW_BUILD)
set stage_dir    $flow_build/cts
set sram_masters {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64}

# ============================================================================
# Libraries, slow and fast corners
# ============================================================================

source $platform_dir/liberty_suppressions.tcl
# The fast RVT SIMPLE library lacks a few arcs of the slow one, and the SRAM
# views are read once for each corner.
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

read_db $flow_build/place/bromyard_lbt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use [get_lib_cells {*SEQ_RVT*/* *SEQ_SLVT*/*}]

# A constraint whose object is missing only draws a warning, so any such
# warning stops the stage.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc constraints/bromyard_lbt_func.sdc
  set messages [utl::teeStringEnd]
  if {[regexp {STA-\d+\] [^\n]* not found} $messages unmatched]} {
    error "constraint matches nothing: $unmatched"
  }
}
read_constraints

# ============================================================================
# Parasitics and layers
# ============================================================================

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# to M7 and mostly on M5, at 19 ohm/um.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder would put the SRAMs on a macro tree of their own. Their
# clock pins are cut loose here and joined to the register tree later.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend sram_pins [list $inst $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
if {[llength $sram_pins] != 10} {
  error "expected 10 SRAM clock pins, found [llength $sram_pins]"
}

# ============================================================================
# Clock trees
# ============================================================================

set clock_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_enable -apply_ndr half -repair_clock_nets

estimate_parasitics -placement
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Clock latencies, {clock {pin {corner seconds}}}, from the sign-off procedures
# that the constraints source
proc register_latencies {} {
  return [::clock_arrival::latencies [::clock_arrival::macros]]
}

# The cell whose output drives a net, or "" at a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_input {cell} {
  if {[string match ICG* [[$cell getMaster] getName]]} {
    return [$cell findITerm CLK]
  }
  return [$cell findITerm A]
}

# ============================================================================
# Leaf balancing
# ============================================================================

# The tree builder balances gated branches against free ones only to about
# 120 ps. Each register group is therefore delayed to the late end of the
# spread by tree buffers inserted ahead of its own clock gate, or of its leaf
# buffer where the gate also drives further gates.
set nested_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  while {[set cell [net_driver $net]] ne ""} {
    if {[string match ICG* [[$cell getMaster] getName]]} {
      dict set nested_gates $cell 1
    }
    set net [[clock_input $cell] getNet]
  }
}

proc balance_point {flop} {
  set leaf [net_driver [[$flop findITerm CLK] getNet]]
  set cell $leaf
  while {$cell ne ""} {
    if {[string match ICG* [[$cell getMaster] getName]]} {
      if {![dict exists $::nested_gates $cell]} {
        return [clock_input $cell]
      }
      break
    }
    set cell [net_driver [[clock_input $cell] getNet]]
  }
  return [clock_input $leaf]
}

# Step of one tree buffer with a gate or a leaf buffer as its load, at SS
set step 17e-12
set delay_count 0
proc insert_delay {pin count} {
  set cell [$pin getInst]
  lassign [$cell getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $::clock_buffer \
      -net [get_nets [[$pin getNet] getName]] \
      -load_pins [get_pins "[$cell getName]/[[$pin getMTerm] getName]"] \
      -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
      -buffer_name clock_delay_$::delay_count -net_name clock_delay_net_$::delay_count
    incr ::delay_count
  }
}

foreach pass {1 2} {
  set groups {}
  dict for {clock pins} [register_latencies] {
    dict for {pin corners} $pins {
      set point [balance_point [sta::sta_to_db_inst [$pin instance]]]
      dict lappend groups $clock $point [dict get $corners ss]
    }
  }
  dict for {clock points} $groups {
    set latencies {}
    set means {}
    foreach {point latency} $points {
      lappend latencies $latency
      dict lappend means $point $latency
    }
    set latencies [lsort -real $latencies]
    set target [lindex $latencies [expr {[llength $latencies] * 95 / 100}]]
    dict for {point values} $means {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set count [expr {int(round(($target - $mean) / $step))}]
      if {$count > 0} {
        insert_delay $point $count
      }
    }
  }
  estimate_parasitics -placement
}

# ============================================================================
# axi_clk against core_clk
# ============================================================================

# axi_clk reaches fewer registers through a shallower tree. Tree buffers at
# its root bring its mean arrival to that of core_clk, so that same-edge hold
# between the two clocks needs few buffers.
set axi_root [get_nets [[[$block findBTerm axi_clk] getNet] getName]]
set axi_pin  [lindex [[$block findBTerm axi_clk] getBPins] 0]
set axi_box  [$axi_pin getBBox]
set root_x   [expr {([$axi_box xMin] + [$axi_box xMax]) / 2.0 / $dbu}]
set root_y   [expr {[$axi_box yMin] / double($dbu) - 3.0}]
set root_count 0
foreach pass {1 2} {
  set shortfall [expr {[mean_clock_arrival core_clk ss] - [mean_clock_arrival axi_clk ss]}]
  set count [expr {int(round($shortfall / 17.0))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $clock_buffer -net $axi_root -location [list $root_x $root_y] \
      -buffer_name axi_clk_delay_$root_count -net_name axi_clk_delay_net_$root_count
    incr root_count
  }
  estimate_parasitics -placement
}

# ============================================================================
# SRAM clocks
# ============================================================================

# Each SRAM gets a tree buffer of its own beside its clock pins, fed from a
# free branch of core_clk that arrives about 60 ps ahead of the registers.
# The early edge gives the SRAM inputs their 50 ps of hold, and the read
# and write paths have the slack to pay for it.
set sram_lead 60e-12
set target [expr {[mean_clock_arrival core_clk ss] * 1e-12 - $sram_lead}]

set branches {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_buffer} continue
  set gated 0
  set cell $inst
  while {$cell ne ""} {
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set gated 1
      break
    }
    set cell [net_driver [[clock_input $cell] getNet]]
  }
  if {$gated} continue
  set output [get_pins "[$inst getName]/Y"]
  set times [::clock_arrival::at_vertex [lindex [$output vertices] 0] rise]
  if {![dict exists $times core_clk ss]} continue
  lassign [$inst getLocation] x y
  lappend branches [list [[$inst findITerm Y] getNet] [dict get $times core_clk ss] $x $y]
}

# Buffer and wire delay are taken as 17 ps plus 0.4 ps a micron, and far
# branches are avoided, since the wire loads the branch.
set sram_buffers {}
foreach sram [lsort -unique [lmap entry $sram_pins {lindex $entry 0}]] {
  set pins {}
  foreach entry $sram_pins {
    if {[lindex $entry 0] eq $sram} {
      lappend pins [lindex $entry 1]
    }
  }
  set box [[lindex $pins 0] getBBox]
  set pin_x [$box xMin]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set best ""
  set best_error 1.0
  foreach branch $branches {
    lassign $branch net arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set estimate [expr {$arrival + 17e-12 + 0.4e-12 * $distance}]
    set error [expr {abs($estimate - $target) + 0.1e-12 * $distance}]
    if {$error < $best_error} {
      set best_error $error
      set best $net
    }
  }

  set name [string map {. _ \\ {} [ _ ] _} [$sram getName]]_clock
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] ${name}_buffer]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation [expr {$pin_x - 2 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  lappend sram_buffers $buffer
}

# ============================================================================
# Scan order by leaf clock
# ============================================================================

# A shift path from one leaf to another shares only the root of the tree, so
# the 5% derates on about 300 ps of latency on each side cost it 30 ps of
# hold. Each chain keeps its first and last flop, and the flops between are
# reordered so that those of one leaf follow each other, leaves in the order
# in which the location walk first met them. Only SI pins are moved.

# The SI pin that a net reaches through buffers, or "" at the chain's end
proc next_scan_input {start} {
  set found {}
  set nets [list $start]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match BUF* [[$cell getMaster] getName]]} {
        lappend nets [[$cell findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] > 1} {
    error "net [$start getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

set leaf_changes 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  set flops {}
  set iterm [next_scan_input [$bterm getNet]]
  while {$iterm ne ""} {
    set flop [$iterm getInst]
    lappend flops $flop
    set iterm [next_scan_input [[$flop findITerm QN] getNet]]
  }

  set leaves {}
  foreach flop [lrange $flops 1 end-1] {
    dict lappend leaves [net_driver [[$flop findITerm CLK] getNet]] $flop
  }
  set ordered [concat [lindex $flops 0] {*}[dict values $leaves] [lindex $flops end]]
  incr leaf_changes [dict size $leaves]
  if {$ordered eq $flops} continue

  # A buffer left driving nothing goes, with any buffer that fed only it
  set previous [lindex $ordered 0]
  foreach flop [lrange $ordered 1 end] {
    set pin [$flop findITerm SI]
    set old_net [$pin getNet]
    $pin disconnect
    $pin connect [[$previous findITerm QN] getNet]
    while {[llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
      set buffer [net_driver $old_net]
      if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} break
      set input_net [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old_net
      set old_net $input_net
    }
    set previous $flop
  }
}
puts "scan chains cross leaves $leaf_changes times"

# ============================================================================
# Legalization and port budgets
# ============================================================================

detailed_placement
estimate_parasitics -placement

# The port budgets count from the mean arrival of the built tree
read_constraints

# ============================================================================
# Timing repair
# ============================================================================

# Both corners are repaired in one pass. The hold margin covers the change
# from placement parasitics to extraction.
repair_design
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Database and reports
# ============================================================================

write_db $stage_dir/bromyard_lbt.odb

# Slack by corner
set report [open $stage_dir/timing.rpt w]
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  foreach {side check} {max setup min hold} {
    puts $report [format "%-3s %-6s worst %8.1f ps   total %10.1f ps" $corner $check \
      [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
  }
}

# Clock arrivals, all registers and port registers
set port_registers {}
foreach pin [get_pins [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat]] {
  dict set port_registers [get_full_name [$pin instance]] 1
}
foreach pin [get_pins [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  dict set port_registers [get_full_name [$pin instance]] 1
}
puts $report ""
puts $report [format "%-9s %-3s %6s %8s %8s %8s %10s" clock corner flops mean min max "port skew"]
dict for {clock pins} [register_latencies] {
  foreach corner {ss ff} {
    set values {}
    set ports {}
    dict for {pin corners} $pins {
      set latency [expr {[dict get $corners $corner] * 1e12}]
      lappend values $latency
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        lappend ports $latency
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew 0.0
    foreach latency $ports {
      set skew [expr {max($skew, abs($latency - $mean))}]
    }
    puts $report [format "%-9s %-3s %6d %8.1f %8.1f %8.1f %10.1f" $clock $corner [llength $values] \
      $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $skew]
  }
}

# SRAM clock pins against the register mean
puts $report ""
foreach entry $sram_pins {
  set iterm [lindex $entry 1]
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  puts $report [format "%-60s ss %6.1f ps  ff %6.1f ps" [get_full_name $pin] \
    [expr {[dict get $times core_clk ss] * 1e12 - [mean_clock_arrival core_clk ss]}] \
    [expr {[dict get $times core_clk ff] * 1e12 - [mean_clock_arrival core_clk ff]}]]
}
close $report

report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $stage_dir/setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $stage_dir/hold_ff.rpt

# Cell summary
set counts [dict create cells 0 flops 0 clock_gates 0 clock_buffers 0 LVT 0 RVT 0 SLVT 0]
set cell_area 0.0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set used_area [expr {$used_area + $area}]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  regexp {_(L|R|SL)$} $name -> vt
  dict incr counts [dict get {L LVT R RVT SL SLVT} $vt]
  if {[string match SDFH* $name]} { dict incr counts flops }
  if {[string match ICG* $name]} { dict incr counts clock_gates }
  if {$name eq $clock_buffer} {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
      dict incr counts clock_buffers
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set report [open $stage_dir/cells.rpt w]
dict for {key value} $counts {
  puts $report [format "%-14s %8d" $key $value]
}
puts $report [format "%-14s %8.1f um2" "cell area" $cell_area]
puts $report [format "%-14s %8.1f %%" "utilization" [expr {100.0 * $used_area / $core_area}]]
puts $report [format "%-14s %8.1f %%" "SLVT share" [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
close $report

