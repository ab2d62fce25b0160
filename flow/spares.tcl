# ----------------------------------------------------------------------------
# spares.tcl : spare cell groups over the logic area
# ----------------------------------------------------------------------------

# One group stands at the centre of every square of about 15 um over the
# core rows above the SRAM row and its halo. The gates of a group go in
# after global placement and its scan flop after stitching, so that the
# repairs, the tree and legalization work around both.
set spare_pitch 15.0
set spare_tie   TIELOx1_ASAP7_75t_L
set spare_kinds {
  gates {
    nand2  NAND2x1_ASAP7_75t_L  {A B}
    nor2   NOR2x1_ASAP7_75t_L   {A B}
    aoi21  AOI21x1_ASAP7_75t_L  {A1 A2 B}
    oai21  OAI21x1_ASAP7_75t_L  {A1 A2 B}
    xor2   XOR2x1_ASAP7_75t_L   {A B}
    inv    INVx1_ASAP7_75t_L    {A}
    buf_0  BUFx2_ASAP7_75t_L    {A}
    buf_1  BUFx2_ASAP7_75t_L    {A}
  }
  flops {
    flop   SDFHx1_ASAP7_75t_L   {CLK D SE SI}
  }
}

# ============================================================================
# Sites
# ============================================================================

# Group sites {name x y orient} in database units, on the row under the
# centre of each square of the logic area
proc spare_sites {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  set logic_yl [$core yMin]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set top [[$inst getBBox] yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      incr top [$halo yMax]
    }
    set logic_yl [expr {max($logic_yl, $top)}]
  }
  if {$logic_yl == [$core yMin]} {
    error "no SRAM found below the logic area"
  }

  set width  [expr {[$core xMax] - [$core xMin]}]
  set height [expr {[$core yMax] - $logic_yl}]
  set columns [expr {max(1, round($width / ($::spare_pitch * $dbu)))}]
  set rows    [expr {max(1, round($height / ($::spare_pitch * $dbu)))}]

  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + round(($column + 0.5) * $width / $columns)}]
      set y [expr {$logic_yl + round(($row + 0.5) * $height / $rows)}]
      set found ""
      foreach core_row [$block getRows] {
        set box [$core_row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          set found $core_row
          break
        }
      }
      if {$found eq ""} {
        error "no row under the spare site at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um"
      }
      set box [$found getBBox]
      set site_width [[$found getSite] getWidth]
      set x [expr {[$box xMin] + ($x - [$box xMin]) / $site_width * $site_width}]
      lappend sites [list [format "spare_c%02d_r%02d" $column $row] $x [$box yMin] [$found getOrient]]
    }
  }
  return $sites
}

# ============================================================================
# Placement
# ============================================================================

# Places the cells of one part of every group (gates or flops) side by side
# from the site, and ties their inputs low through the group's tie cell.
# Gates get dont_touch, so that no repair resizes, moves or removes them.
# Flops do not, since a dont_touch flop stops the tree builder.
proc add_spares {part} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set tie_master [$db findMaster $::spare_tie]
  set count 0
  foreach site [spare_sites] {
    lassign $site group x y orient

    set tie_net [$block findNet ${group}_tie_net]
    if {$tie_net eq "NULL"} {
      set tie [odb::dbInst_create $block $tie_master ${group}_tie]
      set tie_net [odb::dbNet_create $block ${group}_tie_net]
      [$tie findITerm L] connect $tie_net
      $tie setOrient $orient
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      $tie setDoNotTouch 1
      incr count
    }
    $tie_net setDoNotTouch 0
    set x [expr {$x + [$tie_master getWidth]}]
    foreach inst [$block getInsts] {
      if {[string match ${group}_* [$inst getName]]} {
        set x [expr {max($x, [[$inst getBBox] xMax])}]
      }
    }

    foreach {kind master_name inputs} [dict get $::spare_kinds $part] {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spare master $master_name not found"
      }
      set inst [odb::dbInst_create $block $master ${group}_$kind]
      foreach input $inputs {
        [$inst findITerm $input] connect $tie_net
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$part eq "gates"} {
        $inst setDoNotTouch 1
      }
      set x [expr {$x + [$master getWidth]}]
      incr count
    }
    $tie_net setDoNotTouch 1
  }
  return $count
}
