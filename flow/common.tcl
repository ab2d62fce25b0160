# ----------------------------------------------------------------------------
# common.tcl : libraries, constraints and slack reports of the stages
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_build   $::env(FLOW_BUILD)
set sram_masters {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64}

# The fast RVT SIMPLE library lacks a few arcs of the slow one, and the SRAM
# views are read once for each corner.
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140

# ============================================================================
# Libraries
# ============================================================================

# Cell and SRAM libraries of each corner named (ss, ff, tt). A single corner
# is read as the session's only one.
proc read_libraries {corners} {
  global platform_dir sram_masters
  set option {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set option [list -corner $corner]
    }
    set suffix [string toupper $corner]
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                             SEQ 220123.lib SIMPLE 211120.lib.gz} {
      foreach vt {LVT RVT SLVT} {
        read_liberty {*}$option $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_$release
      }
    }
    foreach sram $sram_masters {
      read_liberty {*}$option $platform_dir/lib/NLDM/$sram.lib
    }
  }
}

# Flops, latches and clock gates stay LVT when repair resizes them
proc restrict_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  set_dont_use [get_lib_cells {*SEQ_RVT*/* *SEQ_SLVT*/*}]
}

# ============================================================================
# Constraints
# ============================================================================

# A constraint whose object is missing only draws a warning, so any such
# warning stops the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp {STA-\d+\] [^\n]* not found} $messages unmatched]} {
    error "constraint matches nothing: $unmatched"
  }
}

# ============================================================================
# Sink groups
# ============================================================================

# Groups of items that hold their x and y at x_index and the next index,
# west to east: each group takes the first item left and every other item
# left within the half-width of a square around it
proc square_groups {items x_index half_width} {
  set y_index [expr {$x_index + 1}]
  set groups {}
  set left [lsort -integer -index $x_index $items]
  while {[llength $left]} {
    set x0 [lindex $left 0 $x_index]
    set y0 [lindex $left 0 $y_index]
    set group {}
    set rest {}
    foreach item $left {
      set x [lindex $item $x_index]
      set y [lindex $item $y_index]
      if {abs($x - $x0) <= $half_width && abs($y - $y0) <= $half_width} {
        lappend group $item
      } else {
        lappend rest $item
      }
    }
    lappend groups $group
    set left $rest
  }
  return $groups
}

# ============================================================================
# Slack reports
# ============================================================================

# Worst and total negative slack of a corner, in ps
proc scene_slack {corner side} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
}

proc scene_total {corner side} {
  return [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side] * 1e12}]
}

# Slack of the worst path of a side to a pin at a corner, in ps
proc path_slack {side corner end_name} {
  set ends [find_timing_paths -path_delay $side -scenes $corner -to [sta::find_pin $end_name] \
              -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "no $side path to $end_name at $corner"
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# Slack by corner, in ps, as {corner check worst total}
proc slack_table {} {
  set rows {}
  foreach corner {ss ff} {
    foreach {side check} {max setup min hold} {
      lappend rows [list $corner $check [scene_slack $corner $side] [scene_total $corner $side]]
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
