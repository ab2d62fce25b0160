# ----------------------------------------------------------------------------
# eco.tcl : timing ECO on the routed database
# ----------------------------------------------------------------------------

source flow/common.tcl
set stage_dir $flow_build/eco

# ============================================================================
# Libraries, database and constraints
# ============================================================================

read_libraries {ss ff}
read_db $flow_build/route/bromyard_lbt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
restrict_cells
set ::clock_tree_built 1
read_constraints constraints/bromyard_lbt_func.sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Global routes cannot serve as the estimate for nets that the repairs
# change. The first ECO on run 10's database stopped with RSZ-0074 where a
# repair buffer's guide reached only one of its two pins, and after a new
# global route of every net the global-route estimate stopped the same way
# on another net. Those nets get placement estimates, and the others keep
# the routing stage's extraction (with the sign-off resistances), read over
# the estimate. Without an estimate the repairs cannot buffer (EST-0027).
proc use_route_extraction {} {
  global flow_build
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $flow_build/route/bromyard_lbt.spef
  }
}
use_route_extraction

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

# The TT session's list of register clock pins over the threshold
set clock_slew_file $stage_dir/clock_slew_route.txt
set clock_slew_threshold $::env(SLEW_THRESHOLD_PS)
set slew_sinks {}
set slew_drivers {}
set channel [open $clock_slew_file]
foreach line [split [read $channel] \n] {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    sink    { dict lappend slew_sinks [lindex $fields 3] [lrange $fields 1 end] }
    driver  { dict set slew_drivers [lindex $fields 1] [lrange $fields 2 end] }
    summary { set clock_slew_summary [lrange $fields 1 end] }
    {} - "#" {}
    default { error "unparsed line in $clock_slew_file: $line" }
  }
}
close $channel
if {![info exists clock_slew_summary]} {
  error "$clock_slew_file has no summary line"
}
puts $report "clock-pin slew at TT before the ECO: [join $clock_slew_summary]"

# The three Vt flavours, slowest first
set vt_order {R L SL}

# The master of the same cell one Vt step slower (-1) or faster (+1), or ""
proc vt_step {master step} {
  global vt_order
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} {
    return ""
  }
  set index [expr {[lsearch -exact $vt_order $vt] + $step}]
  if {$index < 0 || $index >= [llength $vt_order]} {
    return ""
  }
  return $base[lindex $vt_order $index]
}

# Setup by Vt: the worst path at SS under the margin takes, among its
# combinational cells with a faster flavour, the swap that gains its
# endpoint the most, as long as hold at FF loses no slack below zero.
# Registers keep their flavour here. These swaps are made one by one with
# replace_cell outside any global-route session: repair_timing's Vt swaps
# inside an incremental global route (needed there, else it crashed on run
# 10's database) left two nets of run 12's database without wires.

# The cells of the worst path's data part, from its endpoint to its start
proc path_cells {path_end} {
  set pins [[$path_end path] pins]
  set start [lsearch -exact $pins [get_property $path_end startpoint]]
  if {$start < 1} {
    error "path to [get_full_name [$path_end pin]] has no startpoint on it"
  }
  set cells {}
  foreach pin [lrange $pins 1 $start] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {$name ni $cells} {
      lappend cells $name
    }
  }
  return $cells
}

# The worst path of a side at a corner under a margin, as {endpoint slack
# cells}, with its slack in ps and its data cells as path_cells gives them,
# or an empty list when no path lies under the margin
proc worst_path {side corner margin_ps} {
  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 \
              -endpoint_path_count 1 -slack_max $margin_ps]
  if {[llength $ends] == 0} {
    return {}
  }
  set path_end [lindex $ends 0]
  return [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}] \
            [path_cells $path_end]]
}

set setup_margin_ps 1.0
set setup_swaps 0
for {set round 0} {$round < 60} {incr round} {
  set worst [worst_path max ss $setup_margin_ps]
  if {[llength $worst] == 0} break
  lassign $worst end_name setup_before candidates
  set hold_before [scene_slack ff min]
  set hold_total_before [scene_total ff min]
  set best ""
  set best_slack $setup_before
  foreach name $candidates {
    set cell [sta::find_instance $name]
    set master [get_property $cell ref_name]
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} continue
    set faster [vt_step $master 1]
    if {$faster eq ""} continue
    replace_cell $cell $faster
    set slack [path_slack max ss $end_name]
    if {$slack > $best_slack && [scene_slack ff min] >= min($hold_before, 0.0)
        && [scene_total ff min] >= $hold_total_before - 0.01} {
      set best $name
      set best_slack $slack
      set best_masters [list $master $faster]
    }
    replace_cell $cell $master
  }
  if {$best eq ""} {
    puts $report [format "setup by Vt: no swap left for %s at %.2f ps" $end_name $setup_before]
    break
  }
  replace_cell [sta::find_instance $best] [lindex $best_masters 1]
  incr setup_swaps
  puts $report [format "setup by Vt: %s %s to %s, setup at %s from %.2f to %.2f ps" \
    $best {*}$best_masters $end_name $setup_before $best_slack]
}

# Hold by Vt: a hold miss at FF, or a hold slack under the margin, takes the
# cell nearest its endpoint on the worst path that has a slower flavour
# (the launching register last), as long as setup at SS loses no slack
# below zero and no other endpoint's hold at FF falls below zero (a slower
# register also has its own hold time). A Vt swap keeps the cell's
# footprint and pins, so the routing stands.
set hold_margin_ps 1.0
set hold_swaps 0
set hold_tried {}

for {set round 0} {$round < 40} {incr round} {
  set worst [worst_path min ff $hold_margin_ps]
  if {[llength $worst] == 0} break
  lassign $worst end_name hold_before candidates
  set setup_before [scene_slack ss max]
  set total_before [scene_total ss max]
  set swapped_one 0
  foreach name $candidates {
    if {[dict exists $hold_tried $name]} continue
    dict set hold_tried $name 1
    set cell [sta::find_instance $name]
    set master [get_property $cell ref_name]
    set slower [vt_step $master -1]
    if {$slower eq ""} continue
    replace_cell $cell $slower
    set hold_after [path_slack min ff $end_name]
    if {[scene_slack ss max] < min($setup_before, 0.0) || [scene_total ss max] < $total_before - 0.01
        || $hold_after <= $hold_before || [scene_slack ff min] < min($hold_before, 0.0)} {
      replace_cell $cell $master
      continue
    }
    incr hold_swaps
    set swapped_one 1
    puts $report [format "hold by Vt: %s %s to %s, hold at %s from %.2f to %.2f ps" \
      $name $master $slower $end_name $hold_before $hold_after]
    break
  }
  if {!$swapped_one} {
    puts $report [format "hold by Vt: no swap left for %s at %.2f ps" $end_name $hold_before]
    break
  }
}

# Slew by Vt: the driver of each pin over its slew limit at SS takes a
# faster flavour, at most two steps, while setup and hold keep their slack.
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -scenes {ss ff}
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
set slew_swaps 0
foreach step {1 2} {
  foreach pin_name [slew_violators] {
    set pin [sta::find_pin $pin_name]
    if {$pin eq ""} {
      error "slew report names pin $pin_name, which is not found"
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set faster [vt_step $master 1]
    if {$faster eq ""} continue
    set hold_before [scene_slack ff min]
    set slew_before [get_property $pin slew_max]
    replace_cell $cell $faster
    if {[scene_slack ff min] < min($hold_before, 0.0)} {
      replace_cell $cell $master
      continue
    }
    incr slew_swaps
    puts $report [format "slew by Vt: %s %s to %s, slew at %s from %.1f to %.1f ps" \
      [get_full_name $cell] $master $faster $pin_name $slew_before [get_property $pin slew_max]]
  }
}
puts $report "Vt swaps for setup: $setup_swaps, for hold: $hold_swaps, for slew: $slew_swaps"
write_slack $report "after Vt swaps for setup, hold and slew"

# ============================================================================
# Repairs that need new wiring
# ============================================================================

# Buffers, resizing and clock-slew repair change footprints or
# connections, so the nets that they touch are routed again, by the rounds
# that route changed nets alone. They run with ECO_REROUTE=1, the flow's
# setting; with ECO_REROUTE=0 the stage makes Vt swaps only.
set reroute [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "1"}]
puts $report "repairs that need new wiring: [expr {$reroute ? {run} : {not run (ECO_REROUTE is not 1)}}]"
if {$reroute} {

# The estimate and the extraction are set up again after the Vt swaps:
# without that, insert_buffer stopped with EST-0104 (inconsistent
# parasitics state) on run 13's database.
use_route_extraction

# ============================================================================
# Register clock-pin slew at TT
# ============================================================================

# Sign-off limits register clock-pin slew at TT, a corner that this session
# does not load. A session with TT alone (clock_slew.tcl) lists the pins over
# the threshold on the routed database. On run 12 they were the far sinks of
# one register-tree leaf net that spans 110 um to flops beside an SRAM, with
# its driver's own slew a third of the threshold. Such a net gets, for each
# group of listed sinks within a square of 30 um, a buffer of its driver's
# master at their centre, which drives them. A net whose driver's own slew
# exceeds half the threshold has a weak driver: that driver is swapped for
# the next larger one of its kind instead. The edits come after the
# extraction was read: the nets that they change lose it, and the repairs
# below give them placement estimates.

# The inst and pin of an iterm name in the database's own spelling
proc find_iterm {block name} {
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "no instance for pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin $name"
  }
  return $iterm
}

# The next larger master of a clock gate or buffer, in the same Vt, or ""
proc larger_master {master} {
  foreach family {{ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
                  {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}} {
    if {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> size vt]} {
      set index [lsearch -exact $family $size]
      if {$index >= 0 && $index + 1 < [llength $family]} {
        return [lindex $family [expr {$index + 1}]]$vt
      }
    }
  }
  return ""
}

set clock_buffers 0
dict for {net_name sinks} $slew_sinks {
  if {![dict exists $slew_drivers $net_name]} {
    error "$clock_slew_file names no driver for net $net_name"
  }
  lassign [dict get $slew_drivers $net_name] driver_pin driver_master driver_slew
  set driver [find_iterm $block $driver_pin]
  set larger [larger_master $driver_master]
  if {$driver_slew > $clock_slew_threshold / 2.0 && $larger ne ""} {
    replace_cell [sta::find_instance [[$driver getInst] getName]] $larger
    puts $report "clock net $net_name: driver $driver_pin at $driver_slew ps, $driver_master to $larger"
    continue
  }
  # The timer's pins of the net by their names in the database
  set net_pins {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [sta::find_pin $driver_pin]]] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set net_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pin
  }
  foreach group [square_groups $sinks 3 [expr {30 * $dbu}]] {
    set x 0
    set y 0
    set loads {}
    foreach sink $group {
      incr x [lindex $sink 3]
      incr y [lindex $sink 4]
      if {![dict exists $net_pins [lindex $sink 0]]} {
        error "pin [lindex $sink 0] is not on net $net_name"
      }
      lappend loads [dict get $net_pins [lindex $sink 0]]
    }
    set count [llength $group]
    set x [expr {double($x) / $count / $dbu}]
    set y [expr {double($y) / $count / $dbu}]
    incr clock_buffers
    insert_buffer -buffer_cell $driver_master -net [get_nets -of_objects [lindex $loads 0]] \
      -load_pins $loads -location [list $x $y] \
      -buffer_name eco_clock_buffer_$clock_buffers -net_name eco_clock_net_$clock_buffers
    puts $report [format "clock net %s: eco_clock_buffer_%d (%s) drives %d sinks at (%.1f, %.1f) um" \
      $net_name $clock_buffers $driver_master $count $x $y]
  }
}

# The parasitics are the extraction's, so the repair keeps only a small
# margin, and a layout without violations goes through unchanged.
# repair_design judges slew and capacitance in the command scene alone: on
# run 17's routed database it saw the slow corner's misses and none of the
# fast corner's, where the pins' larger capacitance puts the far loads of a
# long net over the slew limit. It therefore runs once in each scene.
foreach scene {ss ff} {
  sta::set_cmd_scene [sta::find_scene $scene]
  set cells_count [llength [$block getInsts]]
  repair_design -slew_margin 3 -cap_margin 3 -verbose
  puts $report "repair_design at $scene added [expr {[llength [$block getInsts]] - $cells_count}] cells"
}
sta::set_cmd_scene [sta::find_scene ss]

# Slew by load split. On run 17's database repair_design named the one net
# left over the limit at FF and changed nothing: 87 loads over 15 by 17 um
# behind a BUFx10 whose own output slew was 79 ps while its far loads read
# 324 ps, so the wire, not the driver, made the slew. A net whose loads stay
# over the limit after the repairs has its loads split in two across the
# longer side of their box, and the half farther from the driver gets a
# copy of the driver at its centre, fed from the driver's input, so that no
# path gains a stage. A net driven by a port or by a cell other than a
# buffer or inverter is listed and left.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set split_count 0
proc split_loads {net} {
  global block report split_count dbu
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set name [$net getName]
  if {$driver eq "" || [$net getBTermCount] > 0} {
    puts $report "slew split: $name not split, it is driven or read by a port"
    return
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {![regexp {^(BUF|INV)} [$master getName]] || [llength $loads] < 4} {
    puts $report "slew split: $name not split, driver [$master getName] with [llength $loads] loads"
    return
  }
  set points {}
  foreach iterm $loads {
    lappend points [list $iterm {*}[inst_center [$iterm getInst]]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set groups [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]]
  lassign [inst_center $inst] driver_x driver_y
  set far {}
  set far_distance -1
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $far_distance} {
      set far [list $group $x $y]
      set far_distance $distance
    }
  }
  lassign $far group x y
  incr split_count
  set copy [odb::dbInst_create $block $master eco_split_buffer_$split_count]
  set copy_net [odb::dbNet_create $block eco_split_net_$split_count]
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach point $group {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  puts $report [format "slew split: %s, %d of %d loads to eco_split_buffer_%d (%s, copy of %s) at (%.1f, %.1f) um" \
    $name [llength $group] [llength $loads] $split_count [$master getName] [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set split_nets {}
foreach pin_name [slew_violators] {
  set net [[sta::sta_to_db_pin [sta::find_pin $pin_name]] getNet]
  dict set split_nets [$net getName] $net
}
dict for {name net} $split_nets {
  split_loads $net
}
repair_timing -setup -repair_tns 100 -skip_pin_swap -verbose
repair_timing -hold -hold_margin 0 -skip_pin_swap -verbose
write_slack $report "repaired, extraction and placement estimates"

}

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
# Nets to route again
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

# The changed nets alone are routed again, with every other net held as it
# is (flow/eco_route.tcl); a full detailed route over the routed database
# did not converge on this block (run 13). The edited database and the list
# of changed nets are written for those rounds; an empty list keeps the
# routing as the routing stage left it. The database, its extraction and
# timing are written by flow/eco_close.tcl.
file mkdir $stage_dir/edit
set list [open $stage_dir/edit/changed_nets.txt w]
puts -nonewline $list [join [lsort [dict keys $touched]] "\n"]
close $list
write_db $stage_dir/edit/bromyard_lbt.odb
close $report
