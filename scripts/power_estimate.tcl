# ----------------------------------------------------------------------------
# power_estimate.tcl : placed power at TT from a bench activity file
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sram_masters {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64}

# ============================================================================
# Typical corner libraries
# ============================================================================

source $platform_dir/liberty_suppressions.tcl
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
  }
}

# The SRAM views exist at the typical corner only
foreach sram $sram_masters {
  read_liberty $platform_dir/lib/NLDM/$sram.lib
}

# ============================================================================
# Database, constraints and parasitics
# ============================================================================

read_db $::env(POWER_ODB)
read_sdc constraints/bromyard_lbt_func.sdc

# There is no clock tree before CTS, so both clocks stay ideal and every
# clock pin sees an ideal edge. The estimate skips ideal clock nets, so the
# clocks are propagated while it runs to give those nets their wire load.
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
unset_propagated_clock [all_clocks]

# ============================================================================
# Activity and power
# ============================================================================

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 4

# Root clock nets
# report_power leaves out nets driven from a port, so the switching of each
# root clock net is taken as its full capacitance charged once a period.
set supply_volts 0.7
set scene [sta::cmd_scene]
set table [open $::env(POWER_RESULTS)/clock_roots.tsv w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set capacitance [[get_nets $name] capacitance $scene max]
  set period [sta::time_ui_sta [get_property $clock period]]
  set watts [expr {$capacitance * $supply_volts * $supply_volts / $period}]
  puts [format "root clock net %-8s %7.1f fF %7.3f mW" $name [expr {$capacitance * 1e15}] [expr {$watts * 1e3}]]
  puts $table [join [list $name $capacitance $watts] \t]
}
close $table

# Each instance: name, cell, internal, switching, leakage and total in watts
set table [open $::env(POWER_RESULTS)/instances.tsv w]
foreach inst [get_cells *] {
  set figures [sta::instance_power $inst $scene]
  puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}$figures] \t]
}
close $table

# Each flop and clock gate: clock pin and output toggle rates per second
set table [open $::env(POWER_RESULTS)/registers.tsv w]
foreach inst [get_cells -filter {ref_name =~ SDFH* || ref_name =~ ICG*}] {
  set rates [dict create]
  foreach pin [get_pins -of_objects $inst] {
    dict set rates [get_property $pin lib_pin_name] [lindex [get_property $pin activity] 0]
  }
  set output [expr {[dict exists $rates GCLK] ? "GCLK" : "QN"}]
  puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] \
    [dict get $rates CLK] [dict get $rates $output]] \t]
}
close $table
