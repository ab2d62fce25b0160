# ----------------------------------------------------------------------------
# eco2_shift.tcl : ECO 2 hold of scan_en and new shift links
# ----------------------------------------------------------------------------

# The shift mode times scan_en from its port with a minimum input delay of
# 0, and the base layout was repaired with scan_en held at 0. Scan enables
# on the port net itself see the port's change before the clock of their
# late branches, so a chain of spare buffers is placed between the port and
# every load of its net until the worst scan_en hold at SS and FF meets the
# margin.

source flow/common.tcl
source flow/spares.tcl
source flow/eco_edit.tcl
set eco_prefix eco2
set eco_build  build/eco2
set stage_dir  $eco_build/edit

read_libraries {ss ff}
read_db $stage_dir/bromyard_lbt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $stage_dir/eco2_shift.rpt w]
fconfigure $report -buffering line

set changed_nets [dict create]
set source [open $stage_dir/changed_nets.txt]
foreach name [split [string trim [read $source]] "\n"] {
  dict set changed_nets $name 1
}
close $source

set ::clock_tree_built 1
read_constraints $::env(ECO2_SHIFT_SDC)
source $platform_dir/setRC.tcl
set eco_spef $::env(ECO2_SPEF)
update_parasitics

# Worst slack of the paths from a port at a corner, in ps, over the
# endpoints of both clocks
proc port_slack {port side corner} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay $side -scenes $corner \
               -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $paths]} {
    error "no $side path from $port at $corner"
  }
  set worst 1e6
  foreach path $paths {
    set worst [expr {min($worst, [$path slack] * 1e12)}]
  }
  return $worst
}

proc port_hold {port} {
  return [expr {min([port_slack $port min ss], [port_slack $port min ff])}]
}

# ============================================================================
# scan_en
# ============================================================================

set hold_margin_ps 15.0
set port_net [[$block findBTerm scan_en] getNet]
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
puts $report [format "scan_en before: hold %.1f ps at SS, %.1f ps at FF, setup %.1f ps at SS, %d loads on the port net" \
  [port_slack scan_en min ss] [port_slack scan_en min ff] [port_slack scan_en max ss] [llength [$port_net getITerms]]]

for {set added 0} {$added < 8} {incr added} {
  set slack [port_hold scan_en]
  if {$slack >= $hold_margin_ps} break
  lassign [take_spare buf $port_x $port_y] buffer
  set output [odb::dbNet_create $block eco2_scan_en_[$buffer getName]]
  foreach iterm [$port_net getITerms] {
    move_pin $iterm $output
  }
  move_pin [$buffer findITerm A] $port_net
  [$buffer findITerm Y] connect $output
  mark_changed $output
  update_parasitics
  lassign [center_of $buffer] x y
  puts $report [format "scan_en: hold %.1f ps, %s added at (%.1f, %.1f) um" $slack [$buffer getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set hold_ss [port_slack scan_en min ss]
set hold_ff [port_slack scan_en min ff]
puts $report [format "scan_en after: hold %.1f ps at SS, %.1f ps at FF, setup %.1f ps at SS" \
  $hold_ss $hold_ff [port_slack scan_en max ss]]
if {min($hold_ss, $hold_ff) < $hold_margin_ps} {
  error "scan_en hold stays below the margin after $added buffers"
}

# ============================================================================
# New shift links
# ============================================================================

# Each ECO flop's SI and the SI that its QN now feeds
set link_pins {}
set source [open $stage_dir/scan_links.txt]
foreach link [split [string trim [read $source]] "\n"] {
  lassign $link from spare to
  lappend scan_links $link
  lappend link_pins [pin_of $spare SI] [pin_of $to SI]
}
close $source
foreach pin $link_pins {
  set name "[[$pin getInst] getName]/SI"
  for {set added 0} {$added < 2} {incr added} {
    set slack [expr {min([path_slack min ss $name], [path_slack min ff $name])}]
    if {$slack >= $hold_margin_ps} break
    puts $report [format "%s: hold %.1f ps, %s added" $name $slack [buffer_ahead $pin]]
  }
  puts $report [format "%s: hold %.1f ps at SS, %.1f ps at FF, setup %.1f ps at SS" $name \
    [path_slack min ss $name] [path_slack min ff $name] [path_slack max ss $name]]
}
write_slack $report "shift mode after the change, base extraction with estimates for new nets"

write_changes $stage_dir
