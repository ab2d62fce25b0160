# ----------------------------------------------------------------------------
# eco1_route.tcl : routing of ECO 1's nets alone
# ----------------------------------------------------------------------------

# A detailed route over the whole routed database does not converge on this
# block, so every net that the change left alone is held as fixed metal and
# only the changed nets are routed. The step runs in two sessions
# (ROUTE_STEP access, then route): the router keeps its own copy of the
# design from pin access on and would not see nets made special later, and
# pin access itself stops once signal nets are special.

source flow/common.tcl
set eco_build build/eco1
set stage_dir $eco_build/route
set step $::env(ROUTE_STEP)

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
  write_db $stage_dir/access.odb
  exit
}

# ============================================================================
# Held nets
# ============================================================================

read_libraries {ss ff}
read_db $stage_dir/access.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/bromyard_lbt_func.sdc
set changed [changed_nets $block]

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
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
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

set report [open $stage_dir/eco1_route.rpt w]
fconfigure $report -buffering line
puts $report "changed nets [dict size $changed], held nets [llength $held]"

# ============================================================================
# Routing of the changed nets
# ============================================================================

source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose
detailed_route -output_drc $stage_dir/route_drc.rpt -no_pin_access -droute_end_iter 20 -verbose 1

# The router also counts markers between held wires, which it cannot move.
# Only markers on a changed net stop the stage; the others are listed, and
# the sign-off deck judges the layout as a whole.
proc marker_nets {file} {
  set markers {}
  set source [open $file]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      lappend markers [list $type {}]
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources] && [llength $markers]} {
      set nets [lmap item [regexp -all -inline {net:\S+} $sources] {string range $item 4 end}]
      lset markers end 1 $nets
    }
  }
  close $source
  return $markers
}
set markers [marker_nets $stage_dir/route_drc.rpt]
if {[llength $markers] != [detailed_route_num_drvs]} {
  error "route_drc.rpt holds [llength $markers] markers, the router counted [detailed_route_num_drvs]"
}
set violations 0
foreach marker $markers {
  lassign $marker type nets
  set ours [llength [lmap net $nets {expr {[dict exists $changed $net] ? $net : [continue]}}]]
  if {$ours || ![llength $nets]} {
    incr violations
  }
  puts $report "marker: $type on [expr {[llength $nets] ? $nets : {no net}}][expr {$ours ? {, a changed net} : {}}]"
}
puts $report "detailed route markers [llength $markers], on changed nets or on no net $violations"

# ============================================================================
# Held nets restored
# ============================================================================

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

# ============================================================================
# Checks and database
# ============================================================================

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
  error "the routing of the changed nets is not clean, see $stage_dir/eco1_route.rpt"
}
write_db $stage_dir/bromyard_lbt.odb

# ============================================================================
# Extraction and timing
# ============================================================================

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
write_slack $report "ECO 1 routed, extracted"
close $report
