# ----------------------------------------------------------------------------
# port_arrivals.tcl : routed clock arrivals at every register
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set project      [file dirname [file dirname [file normalize [info script]]]]
set sram_masters {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64}

# ============================================================================
# Libraries, slow and fast corners
# ============================================================================

source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140

define_corners ss ff
foreach corner {ss ff} {
  set suffix [string toupper $corner]
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                           SEQ 220123.lib SIMPLE 211120.lib.gz} {
    foreach vt {LVT RVT SLVT} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_$release
    }
  }
  foreach sram $sram_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$sram.lib
  }
}

# ============================================================================
# Database, constraints and parasitics
# ============================================================================

read_db $::env(ODB)

set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $project/constraints/bromyard_lbt_func.sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp {STA-\d+\] [^\n]* not found} $sdc_messages unmatched]} {
  error "constraint matches nothing: $unmatched"
}

read_spef -corner ss $::env(SPEF_SS)
read_spef -corner ff $::env(SPEF_FF)

# ============================================================================
# Port registers
# ============================================================================

set port_registers {}
foreach pin [get_pins [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat]] {
  dict set port_registers [get_full_name [$pin instance]] 1
}
foreach pin [get_pins [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  dict set port_registers [get_full_name [$pin instance]] 1
}

# ============================================================================
# Arrivals
# ============================================================================

# SRAM clock pins are left out, as in the tree's own balancing
set out [open $::env(OUT) w]
puts $out "# clock corner arrival_ps port_register pin"
set counts {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    set port [dict exists $port_registers [get_full_name [$pin instance]]]
    foreach corner {ss ff} {
      puts $out [format "%-9s %-3s %8.2f %d %s" $clock $corner \
        [expr {[dict get $corners $corner] * 1e12}] $port [get_full_name $pin]]
    }
    dict incr counts "$clock registers"
    dict incr counts "$clock port registers" $port
  }
}
close $out

dict for {label count} $counts {
  puts [format "%-26s %6d" $label $count]
}
