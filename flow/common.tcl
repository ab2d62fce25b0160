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
# Slack reports
# ============================================================================

# Worst and total negative slack of a corner, in ps
proc scene_slack {corner side} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
}

proc scene_total {corner side} {
  return [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side] * 1e12}]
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
