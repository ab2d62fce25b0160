# ----------------------------------------------------------------------------
# eco_route.tcl : routing of an ECO's changed nets alone
# ----------------------------------------------------------------------------

# A detailed route over the whole routed database does not converge on this
# block, so every net that the change left alone is held as fixed metal and
# only the changed nets are routed. The router keeps its own copy of the
# design from pin access on, and pin access stops once signal nets are
# special, so the work is split into sessions, each a ROUTE_STEP:
#
#   access   pin access of the changed nets, on the edited database
#   route    a round (ROUTE_ROUND 1, 2, ...) that routes nets: the other
#            nets held as special wires, then restored
#   patch    a round that extends line ends of changed nets
#   check    the router's rule check over the changed nets, with every
#            net an ordinary wire again (flow/eco_check.tcl)
#   finish   the last checks, the database, extraction and timing
#
# The router keeps the basic spacing to a held wire, but not the corner and
# end-of-line spacing whose corner or line end lies on the held wire (run
# 15: 61 such markers). A check that finds corner spacing is followed by a
# patch round. A check with other markers alone is followed by a route
# round, which routes again the changed nets that the check named, with an
# obstruction over each marker found so far. At a pin-access pad, which no
# round can move, the pad's track is blocked on both sides instead, and
# where markers stay even so, the held nets beside that pad are released
# and routed with it. The rounds stop when no marker lies between a changed
# or released net and another net.

source flow/common.tcl
set eco_build $::env(ECO_BUILD)
set eco_name  [file tail $eco_build]
set stage_dir $eco_build/route
set step $::env(ROUTE_STEP)
set round [expr {[info exists ::env(ROUTE_ROUND)] ? $::env(ROUTE_ROUND) : 0}]

source flow/eco_markers.tcl

# ============================================================================
# Pin access
# ============================================================================

if {$step eq "access"} {
  read_db $eco_build/edit/bromyard_lbt.odb
  set block [ord::get_db_block]
  set changed [changed_nets $block]
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
  pin_access
  file delete -force $stage_dir/markers.txt $stage_dir/released.txt
  write_db $stage_dir/access.odb
  exit
}

# ============================================================================
# Patch: corner spacing mended by extending line ends
# ============================================================================

# A corner-spacing marker lies between two line ends on neighbouring tracks
# that are staggered by less than the corner spacing. The changed net's end
# is extended along its track past the other end by 10 nm, so that the two
# wires run side by side at the ordinary spacing. Markers of other kinds
# are left to a route round.
if {$step eq "patch"} {
  read_db $stage_dir/round[expr {$round - 1}].odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set changed [dict merge [changed_nets $block] [released_nets $block]]
  set report [open $stage_dir/round$round.rpt w]
  set encoder [odb::new_dbWireEncoder]
  set patched 0
  set skipped 0
  foreach entry [read_marker_log] {
    lassign [split $entry |] head others
    set names [lassign $head found kind layer x0 y0 x1 y1]
    if {$found != $round - 1 || $kind ne "corner"} continue
    set net [dict get $changed [lindex $names 0]]
    set other [expr {[llength $others] ? [$block findNet [lindex $others 0]] : [dict get $changed [lindex $names end]]}]
    set layer_db [$tech findLayer $layer]
    set width [$layer_db getWidth]
    set margin [expr {round(0.010 * $dbu)}]
    set touch [expr {round(0.002 * $dbu)}]
    set reach [expr {round(0.100 * $dbu)}]

    # Along and across the layer's tracks, in dbu
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    if {[$layer_db getDirection] eq "HORIZONTAL"} {
      set along {0 2}
      set across {1 3}
    } else {
      set along {1 3}
      set across {0 2}
    }
    lassign [lmap i $along {lindex $box $i}] a0 a1
    lassign [lmap i $across {lindex $box $i}] c0 c1

    # The ends on the tracks each side of the gap
    set ends {}
    foreach item [list $net $other] {
      set low {}
      set high {}
      set center {}
      foreach shape [net_shapes $item] {
        if {[lindex $shape 0] ne $layer} continue
        set shape [lrange $shape 2 end]
        lassign [lmap i $along {lindex $shape $i}] s0 s1
        lassign [lmap i $across {lindex $shape $i}] t0 t1
        if {abs($t1 - $c0) > $touch && abs($t0 - $c1) > $touch} continue
        if {$s1 < $a0 - $reach || $s0 > $a1 + $reach} continue
        set low  [expr {$low eq {} ? $s0 : min($low, $s0)}]
        set high [expr {$high eq {} ? $s1 : max($high, $s1)}]
        set center [expr {($t0 + $t1) / 2}]
      }
      lappend ends [list $low $high $center]
    }
    lassign $ends own neighbour
    lassign $own low high center
    lassign $neighbour other_low other_high
    if {$low eq {} || $other_low eq {}} {
      puts $report "not patched: [lindex $names 0] at $layer $x0 $y0 $x1 $y1, a line end was not found"
      incr skipped
      continue
    }

    # Extend towards the other end and past it
    if {$low >= $other_high - $touch} {
      set from [expr {$low + $width / 2}]
      set to   [expr {$other_high - $margin + $width / 2}]
    } elseif {$high <= $other_low + $touch} {
      set from [expr {$high - $width / 2}]
      set to   [expr {$other_low + $margin - $width / 2}]
    } else {
      puts $report "not patched: [lindex $names 0] at $layer $x0 $y0 $x1 $y1, the ends overlap"
      incr skipped
      continue
    }
    odb::dbWireEncoder_append $encoder [$net getWire]
    odb::dbWireEncoder_newPath $encoder $layer_db ROUTED
    if {$along eq {0 2}} {
      odb::dbWireEncoder_addPoint $encoder $from $center
      odb::dbWireEncoder_addPoint $encoder $to $center
    } else {
      odb::dbWireEncoder_addPoint $encoder $center $from
      odb::dbWireEncoder_addPoint $encoder $center $to
    }
    odb::dbWireEncoder_end $encoder
    puts $report "patched: [$net getName] on $layer from [expr {double($from) / $dbu}] to [expr {double($to) / $dbu}]\
      at [expr {double($center) / $dbu}], beside [$other getName]"
    incr patched
  }
  puts $report "line ends extended $patched, not patched $skipped"
  close $report
  write_db $stage_dir/round$round.odb
  exit
}

# ============================================================================
# Route: one round
# ============================================================================

if {$step eq "route"} {
  read_libraries {ss ff}
  read_db [expr {$round == 1 ? "$stage_dir/access.odb" : "$stage_dir/round[expr {$round - 1}].odb"}]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set ::clock_tree_built 1
  read_constraints constraints/bromyard_lbt_func.sdc
  set changed [dict merge [changed_nets $block] [released_nets $block]]

  # Round 1 routes every changed net; a later round the changed nets named
  # by the markers of the rounds before it that are still open, with an
  # obstruction over every marker found so far.
  set to_route [dict create]
  set obstructions {}
  if {$round == 1} {
    set to_route $changed
  } else {
    # A pad that markers name again after its track was blocked cannot be
    # mended by the changed net alone, so every held net of its markers is
    # released and routed again with it.
    set pad_rounds [dict create]
    set pad_nets [dict create]
    foreach entry [read_marker_log] {
      lassign [split $entry |] head others
      set names [lassign $head found kind layer x0 y0 x1 y1]
      if {$kind ne "pad"} continue
      set key [list $layer $x0 $y0 $x1 $y1]
      dict lappend pad_rounds $key $found
      foreach name $others {
        dict lappend pad_nets $key $name
      }
    }
    set released [released_nets $block]
    dict for {key rounds} $pad_rounds {
      if {[lindex $rounds end] == $round - 1 && [lindex $rounds 0] < $round - 1} {
        foreach name [lsort -unique [dict get $pad_nets $key]] {
          set net [$block findNet $name]
          if {$net eq "NULL" || [$net isSpecial]} {
            error "pad $key: net $name cannot be released"
          }
          dict set released $name $net
          dict set changed $name $net
          dict set to_route $name $net
        }
      }
    }
    set file [open $stage_dir/released.txt w]
    puts $file [join [lsort [dict keys $released]] "\n"]
    close $file

    foreach entry [read_marker_log] {
      lassign [split $entry |] head others
      set names [lassign $head found kind layer x0 y0 x1 y1]
      if {$kind eq "pad" && [llength [dict get $pad_rounds [list $layer $x0 $y0 $x1 $y1]]] > 1} {
        set kind released
      }
      set layer_db [$tech findLayer $layer]
      if {$layer_db eq "NULL"} {
        error "marker on unknown layer $layer"
      }

      # A marker at a pin-access pad cannot be routed away from, since the
      # pad stays. Blocking the pad's track on both sides makes the router
      # leave the pad by a stacked via, as the base layout does at such pins.
      if {$kind eq "pad"} {
        set gap 0.032
        set length 0.06
        set boxes [list [list [expr {$x0 - $gap - $length}] $y0 [expr {$x0 - $gap}] $y1] \
                        [list [expr {$x1 + $gap}] $y0 [expr {$x1 + $gap + $length}] $y1]]
      } elseif {$kind in {wire corner}} {
        set boxes [list [list $x0 $y0 $x1 $y1]]
      } elseif {$kind eq "released"} {
        set boxes {}
      } else {
        error "marker of unknown kind $kind"
      }
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        lappend obstructions [odb::dbObstruction_create $block $layer_db \
          [expr {round($bx0 * $dbu)}] [expr {round($by0 * $dbu)}] [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}]]
      }
      if {$found == $round - 1} {
        foreach name $names {
          dict set to_route $name [dict get $changed $name]
        }
      }
    }
    if {![dict size $to_route]} {
      error "round $round: the last check named no changed net"
    }
  }
  dict for {name net} $to_route {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }

  # Every other routed net becomes special with a copy of its shapes as
  # special wires, which both routers take as fixed metal. Its own wire is
  # detached and attached again afterwards, never re-encoded, and its guides
  # are kept aside, since the detailed router stops on the guides of a
  # special net (DRT-0218).
  set held {}
  set path    [odb::new_dbWirePath]
  set segment [odb::new_dbWirePathShape]
  set paths   [odb::new_dbWirePathItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $to_route [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    set special_wire [odb::dbSWire_create $net ROUTED]
    odb::dbWirePathItr_begin $paths $wire
    while {[odb::dbWirePathItr_getNextPath $paths $path]} {
      while {[odb::dbWirePathItr_getNextShape $paths $segment]} {
        set shape [odb::dbWirePathShape_shape_get $segment]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $special_wire $via $x $y NONE
        } else {
          odb::dbSBox_create $special_wire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }

    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $special_wire $guides]
  }

  set report [open $stage_dir/round$round.rpt w]
  fconfigure $report -buffering line
  puts $report "round $round: nets routed [dict size $to_route], held nets [llength $held],\
    obstructions [llength $obstructions]"
  puts $report "nets routed: [lsort [dict keys $to_route]]"

  source $platform_dir/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -verbose
  detailed_route -output_drc $stage_dir/route_drc$round.rpt -no_pin_access -droute_end_iter 20 -verbose 1

  # The router's markers are listed. Those against an obstruction vanish
  # with it, so the check step, with every net an ordinary wire again,
  # decides whether another round is needed.
  set markers [read_markers $stage_dir/route_drc$round.rpt]
  if {[llength $markers] != [detailed_route_num_drvs]} {
    error "route_drc$round.rpt holds [llength $markers] markers, the router counted [detailed_route_num_drvs]"
  }
  set violations 0
  foreach marker $markers {
    lassign $marker type layer rect nets
    set names [ours $nets $changed]
    if {[llength $names] || ![llength $nets]} {
      incr violations
    }
    puts $report "router marker: $type/$layer on [expr {[llength $nets] ? $nets : {no net}}][expr {[llength $names] ? {, a changed net} : {}}]"
  }
  puts $report "router markers [llength $markers], on changed nets or on no net $violations"

  # Held nets restored, obstructions removed
  foreach entry $held {
    lassign $entry net wire special_wire guides
    odb::dbSWire_destroy $special_wire
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper connected
      set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $copy setIsJumper $jumper
      $copy setIsConnectedToTerm $connected
    }
  }
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  close $report
  write_db $stage_dir/round$round.odb
  exit
}

# ============================================================================
# Finish: checks, database, extraction and timing
# ============================================================================

if {$step ne "finish"} {
  error "unknown ROUTE_STEP $step"
}
read_libraries {ss ff}
read_db $stage_dir/round$round.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/bromyard_lbt_func.sdc
set changed [changed_nets $block]

# The last check must have found no marker on a changed net
set last [lindex [split [string trim [read [set source [open $stage_dir/check$round.txt]]]] "\n"] end]
close $source
if {![regexp {^markers between a changed net and another net, or on no net: (\d+)$} $last -> found]} {
  error "check$round.txt does not end in its count of markers"
}
if {$found > 0} {
  error "round $round left $found markers on changed nets"
}

set report [open $stage_dir/${eco_name}_route.rpt w]
fconfigure $report -buffering line
puts $report "changed nets [dict size $changed], rounds $round, markers found and mended [llength [read_marker_log]]"
foreach entry [read_marker_log] {
  puts $report "marker of round [lindex $entry 0]: [lrange $entry 1 end]"
}
set released [released_nets $block]
puts $report "held nets released at pin-access pads [dict size $released]: [lsort [dict keys $released]]"

set violations 0
set antenna_nets 0
dict for {name net} $changed {
  if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    puts $report "changed net $name has no wire"
    incr violations
  }
  incr antenna_nets [check_antennas -net $name]
}
puts $report "changed nets with antenna violations $antenna_nets"
source flow/check_wires.tcl
puts $report "signal nets with a wire: [check_wires $block]"
if {$violations > 0 || $antenna_nets > 0} {
  close $report
  error "the routing of the changed nets is not clean, see $stage_dir/${eco_name}_route.rpt"
}
write_db $stage_dir/bromyard_lbt.odb

# The sign-off resistances, as in the routing and timing ECO stages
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
write_slack $report "$eco_name routed, extracted"
close $report
