# ----------------------------------------------------------------------------
# eco_close.tcl : the timing ECO's database, extraction and timing
# ----------------------------------------------------------------------------

# The ECO's edited database (flow/eco.tcl), or, when it changed nets, the
# database on which the rounds of flow/eco_route.tcl routed them

source flow/common.tcl
set stage_dir $flow_build/eco

set changed_list $stage_dir/edit/changed_nets.txt
if {![file exists $changed_list]} {
  error "$changed_list is missing"
}
set source_dir [expr {[file size $changed_list] > 0 ? "$stage_dir/route" : "$stage_dir/edit"}]
if {![file exists $source_dir/bromyard_lbt.odb]} {
  error "$source_dir/bromyard_lbt.odb is missing"
}

read_libraries {ss ff}
read_db $source_dir/bromyard_lbt.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/bromyard_lbt_func.sdc

set report [open $stage_dir/eco.rpt a]
fconfigure $report -buffering line
puts $report "layout from $source_dir"

global_connect
check_placement -verbose
source flow/check_wires.tcl
puts $report "signal nets with a wire: [check_wires $block]"
write_db $stage_dir/bromyard_lbt.odb

# ============================================================================
# Extraction and timing
# ============================================================================

foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401
                      M8 0.401 M9 0.401 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8
                      V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/bromyard_lbt.spef
foreach corner {ss ff} {
  read_spef -corner $corner $stage_dir/bromyard_lbt.spef
}
write_slack $report "after ECO, extracted"

utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators -scenes {ss ff}
set electrical [utl::teeStringEnd]
set channel [open $stage_dir/electrical.rpt w]
puts $channel $electrical
close $channel
set over [regexp -all -line {\(VIOLATED\)$} $electrical]
puts $report "pins over their slew or capacitance limit at SS or FF, extracted: $over"
close $report

report_checks -path_delay max -scenes ss -group_path_count 20 -digits 1 > $stage_dir/setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -digits 1 > $stage_dir/hold_ff.rpt
