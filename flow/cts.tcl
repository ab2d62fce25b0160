# ----------------------------------------------------------------------------
# cts.tcl : clock trees, SRAM clocks and timing repair
# ----------------------------------------------------------------------------

source flow/common.tcl
set stage_dir $flow_build/cts

# ============================================================================
# Libraries, database and constraints
# ============================================================================

read_libraries {ss ff}
read_db $flow_build/place/bromyard_lbt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
restrict_cells
read_constraints constraints/bromyard_lbt_func.sdc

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
# Free branches
# ============================================================================

# Tree buffers that no clock gate follows, by clock, as {net arrival x y}
# with the SS arrival at their output
proc is_gated {cell} {
  while {$cell ne ""} {
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return 1
    }
    set cell [net_driver [[clock_input $cell] getNet]]
  }
  return 0
}

proc free_branches {} {
  sta::worst_slack_cmd max
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::clock_buffer || [is_gated $inst]} continue
    set output [get_pins "[$inst getName]/Y"]
    set times [::clock_arrival::at_vertex [lindex [$output vertices] 0] rise]
    lassign [$inst getLocation] x y
    foreach clock [dict keys $times] {
      dict lappend branches $clock [list [[$inst findITerm Y] getNet] [dict get $times $clock ss] $x $y]
    }
  }
  return $branches
}

# The branch net whose arrival, with 17 ps of buffer and 0.4 ps a micron of
# wire to the given place, comes nearest the target, far branches counting
# against it since their wire loads the branch
proc nearest_branch {branches place_x place_y target} {
  set best ""
  set best_error 1.0
  foreach branch $branches {
    lassign $branch net arrival x y
    set distance [expr {(abs($x - $place_x) + abs($y - $place_y)) / double($::dbu)}]
    set estimate [expr {$arrival + 17e-12 + 0.4e-12 * $distance}]
    set error [expr {abs($estimate - $target) + 0.1e-12 * $distance}]
    if {$error < $best_error} {
      set best_error $error
      set best $net
    }
  }
  return $best
}

set free_branches [free_branches]

# ============================================================================
# Far sinks of clock leaves
# ============================================================================

# On the register tree, a few leaf nets reach flops up to 120 um from their
# buffer, beside the lag-16 SRAMs. On run 13 their clock slew at TT reached
# 106 ps after routing, against a limit of 60, and one of them was the
# latest port register. Every flop farther than 45 um from its leaf driver
# is therefore driven by a tree buffer of its own group, one group for each
# 30 um square, placed at the group's centre. A buffer under no clock gate
# is fed from the free branch that brings it nearest the clock's mean
# arrival, since a buffer added below the leaf would make these flops late
# (61 ps after the mean at SS in the first trial). Under a gate, it is fed
# from the net ahead of the leaf buffer.
set far_limit [expr {45 * $dbu}]
set far_square [expr {30 * $dbu}]
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend leaf_nets $net
  }
}

# Far sinks, clock and gating of each leaf, found before any buffer is added
# since the arrivals are read from the timer (updated by free_branches)
set far_leaves {}
foreach net $leaf_nets {
  set driver [net_driver $net]
  if {$driver eq ""} continue
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      lappend far [list $iterm $x $y]
    }
  }
  if {![llength $far]} continue

  set timer_pins {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set timer_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pin
  }
  set gated [is_gated $driver]
  set output [get_pins -of_objects [get_nets [$net getName]] -filter "direction==output"]
  set clock [lindex [dict keys [::clock_arrival::at_vertex [lindex [$output vertices] 0] rise]] 0]
  if {!$gated && ![dict exists $free_branches $clock]} {
    error "leaf net [$net getName] has no free branch of clock '$clock'"
  }
  lappend far_leaves [list $net $driver $far $timer_pins $gated $clock]
}

set far_count 0
foreach leaf $far_leaves {
  lassign $leaf net driver far timer_pins gated clock
  foreach group [square_groups $far 1 $far_square] {
    set sum_x 0
    set sum_y 0
    set loads {}
    foreach sink $group {
      lassign $sink iterm x y
      incr sum_x $x
      incr sum_y $y
      lappend loads [dict get $timer_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set center_x [expr {round(double($sum_x) / [llength $group])}]
    set center_y [expr {round(double($sum_y) / [llength $group])}]
    insert_buffer -buffer_cell $clock_buffer -net [get_nets [$net getName]] -load_pins $loads \
      -location [list [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}]] \
      -buffer_name clock_far_$far_count -net_name clock_far_net_$far_count
    incr far_count

    # The tool appends a number to the given name, so the buffer is found
    # as the new driver of the group
    set buffer [net_driver [[lindex $group 0 0] getNet]]
    set name [$buffer getName]
    set input [$buffer findITerm A]
    if {!$gated} {
      set source [nearest_branch [dict get $free_branches $clock] $center_x $center_y \
        [expr {[mean_clock_arrival $clock ss] * 1e-12}]]
    } elseif {![string match ICG* [[$driver getMaster] getName]]} {
      set source [[clock_input $driver] getNet]
    } else {
      set source ""
    }
    if {$source ne ""} {
      $input disconnect
      $input connect $source
    }
    puts [format "far sinks of %s: %s drives %d at (%.1f, %.1f) um from %s" [$net getName] $name \
      [llength $group] [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}] \
      [expr {$source eq "" ? [$net getName] : [$source getName]}]]
  }
}
estimate_parasitics -placement

# ============================================================================
# SRAM clocks
# ============================================================================

# Each SRAM gets a tree buffer of its own beside its clock pins, fed from a
# free branch of core_clk that arrives about 60 ps ahead of the registers.
# The early edge gives the SRAM inputs their 50 ps of hold, and the read
# and write paths have the slack to pay for it.
set sram_lead 60e-12
set target [expr {[mean_clock_arrival core_clk ss] * 1e-12 - $sram_lead}]
set branches [dict get $free_branches core_clk]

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

  set best [nearest_branch $branches $pin_x $pin_y $target]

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
read_constraints constraints/bromyard_lbt_func.sdc

# ============================================================================
# Timing repair
# ============================================================================

# Both corners are repaired in one pass. Runs 10, 12 and 13 lost about 9 ps
# of setup from the global-route repair to extraction, so setup is repaired
# to a margin of 10 ps. The hold margin covers the change from placement
# parasitics to extraction.
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

set report [open $stage_dir/timing.rpt w]
write_slack $report "clock tree, repaired"

# Clock arrivals, all registers and port registers
set port_registers {}
foreach pin [get_pins [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat]] {
  dict set port_registers [get_full_name [$pin instance]] 1
}
foreach pin [get_pins [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  dict set port_registers [get_full_name [$pin instance]] 1
}
# Port registers must arrive within 30 ps of their clock's mean
set port_skew_limit 30.0
set misses {}
puts $report ""
puts $report [format "%-9s %-3s %6s %8s %8s %8s %10s  %s" clock corner flops mean min max "port skew" "latest port register"]
dict for {clock pins} [register_latencies] {
  foreach corner {ss ff} {
    set values {}
    set ports {}
    dict for {pin corners} $pins {
      set latency [expr {[dict get $corners $corner] * 1e12}]
      lappend values $latency
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        lappend ports [get_full_name [$pin instance]] $latency
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew 0.0
    set worst ""
    foreach {name latency} $ports {
      if {abs($latency - $mean) > $skew} {
        set skew [expr {abs($latency - $mean)}]
        set worst $name
      }
    }
    if {$skew > $port_skew_limit} {
      lappend misses [format "%s port register %s at %.1f ps from the mean at %s" $clock $worst $skew $corner]
    }
    puts $report [format "%-9s %-3s %6d %8.1f %8.1f %8.1f %10.1f  %s" $clock $corner [llength $values] \
      $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $skew $worst]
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
set counts [dict create cells 0 flops 0 clock_gates 0 clock_buffers 0 spares 0 LVT 0 RVT 0 SLVT 0]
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
  if {[string match spare_* [$inst getName]]} {
    dict incr counts spares
  } elseif {[string match SDFH* $name]} {
    dict incr counts flops
  }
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

# Hold buffers by the endpoint class that each chain of them ends at
proc hold_endpoint_class {buffer} {
  set nets [list [[$buffer findITerm Y] getNet]]
  set classes {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} {
      lappend classes "output port"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isBlock]} {
        lappend classes "SRAM input"
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend classes "scan input"
      } elseif {[dict exists $::port_registers [string map {\\ {}} [[$iterm getInst] getName]]]} {
        lappend classes "port register"
      } else {
        lappend classes "other register"
      }
    }
  }
  return [join [lsort -unique $classes] " and "]
}

set hold_classes {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict incr hold_classes [hold_endpoint_class $inst]
  }
}
set report [open $stage_dir/hold_buffers.rpt w]
puts $report "hold buffers by the endpoints that their chain reaches"
dict for {class count} $hold_classes {
  puts $report [format "  %6d  %s" $count $class]
}
close $report

# ============================================================================
# Database
# ============================================================================

# A tree that misses the port-register spread stops here, before routing,
# and its database is kept under another name to be read.
if {[llength $misses]} {
  write_db $stage_dir/bromyard_lbt_missed.odb
  error "clock tree missed: [join $misses {; }]"
}
write_db $stage_dir/bromyard_lbt.odb
