# ----------------------------------------------------------------------------
# clock_slew.tcl : register clock-pin slew at the typical corner
# ----------------------------------------------------------------------------

# The sign-off limit on clock slew is read at TT, which the stage sessions
# (SS and FF) do not load, so this session loads TT alone and lists the
# register clock pins over SLEW_THRESHOLD_PS with their nets and drivers.
# It reads LAYOUT_SPEF where one is given and estimates the wires otherwise,
# and fails where the worst pin exceeds SLEW_LIMIT_PS.

source flow/common.tcl
set threshold $::env(SLEW_THRESHOLD_PS)

read_libraries tt
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_constraints constraints/bromyard_lbt_func.sdc

# Before routing, the clock wires are estimated on M5 as in the clock-tree
# stage
if {[info exists ::env(LAYOUT_SPEF)]} {
  read_spef $::env(LAYOUT_SPEF)
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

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

# A database over the limit stops the stage that wrote it
if {[info exists ::env(SLEW_LIMIT_PS)] && $worst > $::env(SLEW_LIMIT_PS)} {
  error [format "register clock-pin slew at TT of %.2f ps at %s, over the limit of %s ps" \
    $worst $worst_pin $::env(SLEW_LIMIT_PS)]
}
