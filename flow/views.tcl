# ----------------------------------------------------------------------------
# views.tcl : SPEF, timing model, abstract and netlist of one corner
# ----------------------------------------------------------------------------

source flow/common.tcl
set stage_dir    $flow_build/views
set corner       $::env(VIEW_CORNER)
# The layout's own constraints: an ECO's patched copy, or the project's
set sdc_dir      [expr {[info exists ::env(VIEW_SDC_DIR)] ? $::env(VIEW_SDC_DIR) : "constraints"}]

# ============================================================================
# Libraries of one corner
# ============================================================================

# With several corners in one session the fast model takes the slow
# clock-to-output, so each corner is written in a session of its own.
define_corners $corner
read_libraries $corner

read_db $flow_build/final/bromyard_lbt.odb

# ============================================================================
# Parasitics
# ============================================================================

# ASAP7 has one set of extraction rules, so the SS and FF SPEF hold the same
# extraction and the corners differ only in their Liberty.
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401
                      M8 0.401 M9 0.401 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8
                      V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/bromyard_lbt_$corner.spef
read_spef $stage_dir/bromyard_lbt_$corner.spef

# ============================================================================
# Timing model
# ============================================================================

# The model counts the port driver into every arc and adds the port load to
# every load index of its output tables (27 ps at SS on run 13), so it is
# written from a copy of the functional SDC without set_driving_cell and
# set_load. The top level applies its own drivers and loads.
set source [open $sdc_dir/bromyard_lbt_func.sdc]
set lines [split [read $source] \n]
close $source
set target [open $stage_dir/bromyard_lbt_func_model.sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_load)\s}] \n]
close $target

set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $stage_dir/bromyard_lbt_func_model.sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp {STA-\d+\] [^\n]* not found} $sdc_messages unmatched]} {
  error "constraint matches nothing: $unmatched"
}
write_timing_model -scene $corner -library_name bromyard_lbt_$corner -cell_name bromyard_lbt \
  $stage_dir/bromyard_lbt_$corner.lib

# ============================================================================
# Abstract and netlist
# ============================================================================

# Neither depends on the corner, so the slow session alone writes them
if {$corner eq "ss"} {
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $stage_dir/bromyard_lbt.v
  write_abstract_lef -bloat_occupied_layers $stage_dir/bromyard_lbt.lef
}
