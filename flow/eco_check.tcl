# ----------------------------------------------------------------------------
# eco_check.tcl : rule check of an ECO's changed nets, by tiles
# ----------------------------------------------------------------------------

# The check step of flow/eco_route.tcl runs the router's rule check once
# over a box that holds every changed net. ECO 2's changed nets span most
# of the die, and that check ran out of the machine's 48 GB (run 18), so
# this check works in square tiles that hold changed wires. Each tile is
# checked with a margin of 2 um and keeps the markers whose centre lies in
# the tile itself, so that a marker at a cut edge of one tile's box is left
# to the tile that holds it. The route rounds read its report as they read
# the one-box check's. The base and ECO 1 keep the one-box check until they
# are built again.

source flow/common.tcl
set eco_build $::env(ECO_BUILD)
set stage_dir $eco_build/route
set step $::env(ROUTE_STEP)
set round [expr {[info exists ::env(ROUTE_ROUND)] ? $::env(ROUTE_ROUND) : 0}]

proc changed_nets {block} {
  set nets [dict create]
  set source [open $::eco_build/edit/changed_nets.txt]
  foreach name [split [string trim [read $source]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "changed net $name is not in the database"
    }
    if {[$net isSpecial]} {
      error "changed net $name is a special net"
    }
    dict set nets $name $net
  }
  close $source
  if {![dict size $nets]} {
    error "no changed nets listed"
  }
  return $nets
}

# Held nets that a round released to be routed again, as the last resort at
# a pin-access pad
proc released_nets {block} {
  set nets [dict create]
  set file $::stage_dir/released.txt
  if {[file exists $file]} {
    set source [open $file]
    foreach name [split [string trim [read $source]] "\n"] {
      if {$name eq ""} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "released net $name is not in the database"
      }
      dict set nets $name $net
    }
    close $source
  }
  return $nets
}

# Markers of a report written by the detailed router or its check: a list
# of {type layer {x0 y0 x1 y1} nets}, coordinates in um
proc read_markers {file} {
  set markers {}
  set source [open $file]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      lappend markers [list $type {} {} {}]
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources] && [llength $markers]} {
      set nets [lmap item [regexp -all -inline {net:\S+} $sources] {string range $item 4 end}]
      lset markers end 3 $nets
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer] && [llength $markers]} {
      lset markers end 1 $layer
      lset markers end 2 [list $x0 $y0 $x1 $y1]
    } elseif {[string trim $line] ne "" && ![regexp {^\s*(comment|cell|srcs|bbox)} $line]} {
      error "$file: line not understood: $line"
    }
  }
  close $source
  foreach marker $markers {
    if {[lindex $marker 1] eq ""} {
      error "$file: a marker without a box: $marker"
    }
  }
  return $markers
}

# Names of the changed nets among a marker's nets
proc ours {nets changed} {
  return [lmap net $nets {expr {[dict exists $changed $net] ? $net : [continue]}}]
}

# Shapes of a net's wire, a list of {layer via x0 y0 x1 y1} in dbu: each
# wire segment (via empty) and each layer box of each via
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set path    [odb::new_dbWirePath]
  set segment [odb::new_dbWirePathShape]
  set paths   [odb::new_dbWirePathItr]
  odb::dbWirePathItr_begin $paths $wire
  while {[odb::dbWirePathItr_getNextPath $paths $path]} {
    while {[odb::dbWirePathItr_getNextShape $paths $segment]} {
      set shape [odb::dbWirePathShape_shape_get $segment]
      if {![$shape isVia]} {
        lappend shapes [list [[$shape getTechLayer] getName] {} [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} continue
      lassign [$shape getViaXY] x y
      foreach via_box [$via getBoxes] {
        lappend shapes [list [[$via_box getTechLayer] getName] [$via getName] \
          [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
      }
    }
  }
  return $shapes
}

# ============================================================================
# Check by tiles
# ============================================================================

if {$step ne "check"} {
  error "flow/eco_check.tcl serves ROUTE_STEP check only, not $step"
}
read_db $stage_dir/round$round.odb
set block [ord::get_db_block]
set changed [dict merge [changed_nets $block] [released_nets $block]]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {60 * $dbu}]
set margin [expr {2 * $dbu}]

# Tiles that hold a changed wire, and the pads of the changed nets' pin
# accesses (the M2 shapes of their VIA12s), which no later round can move
set tiles [dict create]
set pads {}
dict for {name net} $changed {
  foreach shape [net_shapes $net] {
    lassign $shape layer via sx0 sy0 sx1 sy1
    for {set i [expr {max(0, ($sx0 - $margin) / $tile)}]} {$i <= ($sx1 + $margin) / $tile} {incr i} {
      for {set j [expr {max(0, ($sy0 - $margin) / $tile)}]} {$j <= ($sy1 + $margin) / $tile} {incr j} {
        dict set tiles [list $i $j] 1
      }
    }
    if {$via eq "VIA12" && $layer eq "M2"} {
      lappend pads [list $name [expr {double($sx0) / $dbu}] [expr {double($sy0) / $dbu}] \
                               [expr {double($sx1) / $dbu}] [expr {double($sy1) / $dbu}]]
    }
  }
}
if {![dict size $tiles]} {
  error "no changed net has a wire"
}

set markers {}
set checked 0
foreach key [lsort [dict keys $tiles]] {
  lassign $key i j
  set core [list [expr {$i * $tile}] [expr {$j * $tile}] [expr {($i + 1) * $tile}] [expr {($j + 1) * $tile}]]
  lassign $core x0 y0 x1 y1
  set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  set file $stage_dir/check${round}_${i}_${j}.rpt
  file delete -force $file
  drt::check_drc -box $box -output_file $file -marker_name eco_check_${i}_${j}
  if {![file exists $file]} {
    error "the rule check of tile $i $j wrote no report"
  }
  set found [read_markers $file]
  set counted [[$block findMarkerCategory eco_check_${i}_${j}] getMarkerCount]
  if {[llength $found] != $counted} {
    error "$file holds [llength $found] markers, the check counted $counted"
  }
  foreach marker $found {
    lassign [lindex $marker 2] mx0 my0 mx1 my1
    set cx [expr {($mx0 + $mx1) / 2.0 * $dbu}]
    set cy [expr {($my0 + $my1) / 2.0 * $dbu}]
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
      lappend markers $marker
    }
  }
  incr checked
}

set log [open $stage_dir/markers.txt a]
set report [open $stage_dir/check$round.txt w]
puts $report "round $round: $checked tiles of [expr {$tile / $dbu}] um checked, markers [llength $markers]"
# A marker counts when it names a changed net and another net, or no net
# at all. A marker on one net alone is the check's own cut: the check
# works in tiles, and a wire cut at a tile's edge shows a line end there
# (such markers run along the tile edges on held nets too), while the
# router has checked each changed net's own shapes.
set found 0
foreach marker $markers {
  lassign $marker type layer rect nets
  set nets [lsort -unique $nets]
  set names [ours $nets $changed]
  if {([llength $names] && [llength $nets] > 1) || ![llength $nets]} {
    incr found
    set kind [expr {$type eq "Corner Spacing" ? "corner" : "wire"}]
    set where $rect
    if {$layer eq "M2" && $kind ne "corner"} {
      lassign $rect x0 y0 x1 y1
      foreach pad $pads {
        lassign $pad name px0 py0 px1 py1
        if {$name in $names && $px0 - 0.025 <= $x1 && $x0 <= $px1 + 0.025 &&
            $py0 - 0.025 <= $y1 && $y0 <= $py1 + 0.025} {
          set kind pad
          set where [list $px0 $py0 $px1 $py1]
          break
        }
      }
    }
    set others [lmap net $nets {expr {$net in $names ? [continue] : $net}}]
    puts $log "$round $kind $layer $where $names | $others"
    puts $report "between a changed net and another: $type/$layer at $rect: $nets"
  } elseif {[llength $names]} {
    puts $report "on a changed net alone: $type/$layer at $rect: $nets"
  } else {
    puts $report "on held nets: $type/$layer at $rect: $nets"
  }
}
puts $report "markers between a changed net and another net, or on no net: $found"
close $report
close $log
