# ----------------------------------------------------------------------------
# views_arcs.tcl : block timing at the named ports, SS and FF
# ----------------------------------------------------------------------------

source flow/common.tcl
set stage_dir    $flow_build/views

# ============================================================================
# Libraries, slow and fast corners
# ============================================================================

# Several corners are safe here, since nothing is written from the timing
# graph but the figures of each scene.
read_libraries {ss ff}

# ============================================================================
# Database and parasitics
# ============================================================================

set database $flow_build/final/bromyard_lbt.odb
read_db $database
foreach corner {ss ff} {
  read_spef -corner $corner $stage_dir/bromyard_lbt_$corner.spef
}

# ============================================================================
# Arcs, nominal and with OCV
# ============================================================================

# write_timing_model leaves out the derates and the clock uncertainty, so the
# model holds nominal arcs and the block is measured the same way. The 5% OCV
# of the constraints, which the model lacks, is measured for the record.
source flow/port_arcs.tcl
constrain_arc_ports
foreach corner {ss ff} {
  dict set nominal $corner [measure_arc_ports $corner]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
foreach corner {ss ff} {
  dict set derated $corner [measure_arc_ports $corner]
}

set hash [lindex [exec sha256sum $database] 0]
foreach corner {ss ff} {
  set arcs [open $stage_dir/block_arcs_$corner.txt w]
  puts $arcs "# database $database sha256 $hash"
  puts $arcs "# port check nominal_ps ocv_ps"
  dict for {port checks} [dict get $nominal $corner] {
    dict for {check value} $checks {
      puts $arcs [format "%-16s %-20s %9.2f %9.2f" $port $check $value \
        [dict get $derated $corner $port $check]]
    }
  }
  close $arcs
}
