# ----------------------------------------------------------------------------
# views_sdc.tcl : hand-off constraints of one mode
# ----------------------------------------------------------------------------

source flow/common.tcl
set stage_dir    $flow_build/views
set mode         $::env(VIEW_MODE)
# The layout's own constraints: an ECO's patched copy, or the project's
set sdc_dir      [expr {[info exists ::env(VIEW_SDC_DIR)] ? $::env(VIEW_SDC_DIR) : "constraints"}]

# ============================================================================
# Libraries, slow and fast corners
# ============================================================================

# Both corners are loaded so that the reference register of the port
# budgets is the one nearest its clock's mean arrival at SS and FF alike.
read_libraries {ss ff}

# ============================================================================
# Database, parasitics and constraints
# ============================================================================

read_db $flow_build/final/bromyard_lbt.odb
foreach corner {ss ff} {
  read_spef -corner $corner $stage_dir/bromyard_lbt_$corner.spef
}

set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $sdc_dir/bromyard_lbt_$mode.sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp {STA-\d+\] [^\n]* not found} $sdc_messages unmatched]} {
  error "constraint matches nothing: $unmatched"
}

# ============================================================================
# Constraints as resolved on the built tree
# ============================================================================

# write_sdc gives every port delay the register clock pin that
# at_mean_arrival chose as its -reference_pin, so the written file does not
# source the sign-off command's sdc.tcl.
set written $stage_dir/bromyard_lbt_$mode.sdc.written
write_sdc -no_timestamp $written

set source [open $written]
set body [read $source]
close $source
file delete $written

set target [open $stage_dir/bromyard_lbt_$mode.sdc w]
puts $target "# bromyard_lbt_$mode.sdc, written by flow/views_sdc.tcl from"
puts $target "# $sdc_dir/bromyard_lbt_$mode.sdc on the final database."
puts $target "#"
puts $target "# Port delays count from the clock at one register clock pin of each"
puts $target "# clock, the one nearest that clock's mean register arrival at SS and FF."
puts $target "# The arrivals include the port driver that this file sets on the clocks."
puts $target "#"
puts $target [format "# %-9s %9s %9s  %s" clock "SS mean" "FF mean" "reference pin"]
foreach clock {core_clk axi_clk} {
  set pattern {-clock \[get_clocks \{CLOCK\}\] [^\n]*-reference_pin \[get_pins \{([^\}]*)\}}
  set pattern [string map [list CLOCK $clock] $pattern]
  set references [lsort -unique [lmap {line pin} [regexp -all -inline -- $pattern $body] {set pin}]]
  if {[llength $references] != 1} {
    error "$clock port delays name [llength $references] reference pins, expected one"
  }
  puts $target [format "# %-9s %6.1f ps %6.1f ps  %s" $clock [mean_clock_arrival $clock ss] \
    [mean_clock_arrival $clock ff] [lindex $references 0]]
}
puts $target ""
puts -nonewline $target $body
close $target

# ============================================================================
# Slack for the read-back
# ============================================================================

set slack [open $stage_dir/sdc_slack_$mode.txt w]
foreach corner {ss ff} {
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_scene [sta::find_scene $corner] $side]
    puts $slack [format "%s %s %.3f" $corner $check [expr {$worst * 1e12}]]
  }
}
close $slack
