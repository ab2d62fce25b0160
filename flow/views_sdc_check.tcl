# ----------------------------------------------------------------------------
# views_sdc_check.tcl : hand-off constraints read back on the netlist
# ----------------------------------------------------------------------------

source flow/common.tcl
set stage_dir    $flow_build/views
set mode         $::env(VIEW_MODE)

# VIEW_SDC names another file to check in place of the written one
set sdc_file $stage_dir/bromyard_lbt_$mode.sdc
if {[info exists ::env(VIEW_SDC)]} {
  set sdc_file $::env(VIEW_SDC)
}

# ============================================================================
# Machine paths
# ============================================================================

# The file goes to integration alone, so it may neither source another file
# nor name one by an absolute or home path.
set source [open $sdc_file]
set number 0
foreach line [split [read $source] \n] {
  incr number
  if {[regexp {^\s*#} $line]} continue
  if {[regexp {(^|[;\[])\s*source\s} $line] || [regexp {(^|[\s\{\["'=])~?/[A-Za-z0-9_.]} $line]} {
    error "$sdc_file line $number names a file: $line"
  }
}
close $source

# ============================================================================
# Libraries, netlist and parasitics
# ============================================================================

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $sram_masters {
  read_lef $platform_dir/lef/$sram.lef
}
read_libraries {ss ff}

read_verilog $stage_dir/bromyard_lbt.v
link_design bromyard_lbt

# Both parasitic files must annotate the hand-off netlist without a warning
utl::teeStringBegin
foreach corner {ss ff} {
  read_spef -corner $corner $stage_dir/bromyard_lbt_$corner.spef
}
set spef_messages [utl::teeStringEnd]
if {[regexp {(WARNING|ERROR) [^\n]*} $spef_messages complaint]} {
  error "SPEF on the hand-off netlist: $complaint"
}

# ============================================================================
# Constraints
# ============================================================================

# Any warning counts, since a constraint that matches nothing only warns
utl::teeStringBegin
read_sdc $sdc_file
set sdc_messages [utl::teeStringEnd]
if {[regexp {(WARNING|ERROR) [^\n]*} $sdc_messages complaint]} {
  error "$sdc_file does not read back cleanly: $complaint"
}

# ============================================================================
# Slack against the writing session
# ============================================================================

# The worst slack must be the same here, on the netlist with the written
# file alone, as on the database with the constraints that source the
# sign-off command's sdc.tcl.
set expected [open $stage_dir/sdc_slack_$mode.txt]
set mismatches 0
foreach line [split [string trim [read $expected]] \n] {
  if {![regexp {^(ss|ff) (setup|hold) (-?[0-9.]+)$} $line -> corner check written]} {
    error "unreadable line in sdc_slack_$mode.txt: $line"
  }
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set read_back [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
  set status [expr {abs($read_back - $written) <= 0.01 ? "equal" : "DIFFERS"}]
  if {$status ne "equal"} {
    incr mismatches
  }
  puts [format "%-5s %-3s %-5s written %9.3f ps  read back %9.3f ps  %s" \
    $mode $corner $check $written $read_back $status]
}
close $expected
if {$mismatches} {
  error "$mismatches worst slacks of $sdc_file differ from the writing session"
}
