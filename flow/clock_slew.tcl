# ----------------------------------------------------------------------------
# clock_slew.tcl : register clock-pin slew at the typical corner
# ----------------------------------------------------------------------------
#
# The sign-off limit on clock slew (60 ps) is read at TT, a corner that the
# flow's sessions (SS and FF) do not load. This session loads TT alone, reads
# a routed database with its extraction, and lists every register clock pin
# whose slew exceeds the given threshold, with its net, the net's driver and
# the pin's place, for the ECO stage to repair. It ends with a summary line.
#
# Environment: LAYOUT_ODB, LAYOUT_SPEF, SLEW_OUT (file written), and
# SLEW_THRESHOLD_PS (pins above it are listed).

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sram_masters {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64}
set threshold    $::env(SLEW_THRESHOLD_PS)

source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140

foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                         SEQ 220123.lib SIMPLE 211120.lib.gz} {
  foreach vt {LVT RVT SLVT} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_$release
  }
}
foreach sram $sram_masters {
  read_liberty $platform_dir/lib/NLDM/$sram.lib
}

read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc constraints/bromyard_lbt_func.sdc
read_spef $::env(LAYOUT_SPEF)

set out [open $::env(SLEW_OUT) w]
puts $out "# register clock pins over $threshold ps at TT: sink iterm slew_ps net x y"
puts $out "# and each such net's driver: driver net iterm master slew_ps"
set worst 0.0
set worst_pin ""
set count 0
set over 0
set drivers {}
foreach pin [all_registers -clock_pins] {
  incr count
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew <= $threshold} continue
  incr over
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set inst [$iterm getInst]
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  lassign [$inst getLocation] x y
  puts $out [format "sink %s %.2f %s %d %d" $name $slew [$net getName] $x $y]
  if {![dict exists $drivers [$net getName]]} {
    set driver_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver_pin] != 1} {
      error "net [$net getName] has [llength $driver_pin] driver pins"
    }
    set driver [sta::sta_to_db_pin $driver_pin]
    dict set drivers [$net getName] [format "driver %s %s/%s %s %.2f" [$net getName] \
      [[$driver getInst] getName] [[$driver getMTerm] getName] \
      [[[$driver getInst] getMaster] getName] [get_property $driver_pin slew_max]]
  }
}
dict for {net line} $drivers {
  puts $out $line
}
if {$count == 0} {
  error "no register clock pins found"
}
puts $out [format "summary %d of %d register clock pins over %s ps, worst %.2f ps at %s" \
  $over $count $threshold $worst $worst_pin]
close $out
