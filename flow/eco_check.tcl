# ----------------------------------------------------------------------------
# eco_check.tcl : rule check of an ECO's changed nets, by tiles
# ----------------------------------------------------------------------------

# The check step of every ECO's route rounds (flow/eco_route.tcl). A check
# over one box that holds every changed net runs out of the machine's 48 GB
# when the changed nets span most of the die, as ECO 2's do, so the check
# works in square tiles that hold changed wires. Each tile is checked with
# a margin of 2 um and keeps the markers whose centre lies in the tile
# itself, so that a marker at a cut edge of one tile's box is left to the
# tile that holds it. A marker on a changed wire lies within the margin of
# that wire, so the tile that holds its centre is checked.

source flow/common.tcl
set eco_build $::env(ECO_BUILD)
set stage_dir $eco_build/route
set step $::env(ROUTE_STEP)
set round [expr {[info exists ::env(ROUTE_ROUND)] ? $::env(ROUTE_ROUND) : 0}]

source flow/eco_markers.tcl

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
    set pad [access_pad $name $shape $dbu]
    if {$pad ne ""} {
      lappend pads $pad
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

write_check $round "round $round: $checked tiles of [expr {$tile / $dbu}] um checked, markers [llength $markers]" \
  $markers $changed $pads
