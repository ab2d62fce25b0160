# ----------------------------------------------------------------------------
# eco_markers.tcl : changed nets and rule-check markers of the ECO route
# ----------------------------------------------------------------------------

# Sourced by flow/eco_route.tcl and flow/eco_check.tcl, after they set
# eco_build and stage_dir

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

# Markers of the rounds so far, a line each in markers.txt:
# "round kind layer x0 y0 x1 y1 changed nets | other nets", where kind is
# wire (the marker's box) or pad (the pad's box)
proc read_marker_log {} {
  set entries {}
  set file $::stage_dir/markers.txt
  if {[file exists $file]} {
    set source [open $file]
    foreach line [split [string trim [read $source]] "\n"] {
      if {$line ne ""} {
        lappend entries $line
      }
    }
    close $source
  }
  return $entries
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

# The pad of a changed net's pin access, the M2 shape of a VIA12, in um
# as {net x0 y0 x1 y1}, or "" for any other shape
proc access_pad {name shape dbu} {
  lassign $shape layer via x0 y0 x1 y1
  if {$via ne "VIA12" || $layer ne "M2"} {
    return ""
  }
  return [list $name [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
                     [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}

# The check's markers, judged and written for the route rounds: every
# marker to check$round.txt under the header, and those between a changed
# net and another net, or on no net, to the round log markers.txt. A marker
# of a changed net on M2 at one of its pin-access pads is logged as the pad.
proc write_check {round header markers changed pads} {
  set log [open $::stage_dir/markers.txt a]
  set report [open $::stage_dir/check$round.txt w]
  puts $report $header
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
}
