# ----------------------------------------------------------------------------
# eco_edit.tcl : netlist edits from spare cells on a routed block
# ----------------------------------------------------------------------------

# ECO 1's stage keeps its own copy of these procedures in flow/eco1.tcl, so
# that its stamp and layout stay those of release 1.1.

# ============================================================================
# Netlist queries
# ============================================================================

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "cell $name not found"
  }
  return $inst
}

proc pin_of {name pin} {
  set iterm [[find_cell $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "cell $name has no pin $pin"
  }
  return $iterm
}

proc net_of {name pin} {
  set net [[pin_of $name $pin] getNet]
  if {$net eq "NULL"} {
    error "pin $name/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The cell that drives the given pin, checked against the expected master
proc driver_cell {name pin pattern} {
  set driver [driver_of [net_of $name $pin]]
  if {$driver eq "" || ![string match $pattern [[[$driver getInst] getMaster] getName]]} {
    error "$name/$pin is not driven by a $pattern cell"
  }
  return [[$driver getInst] getName]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}


# ============================================================================
# Spare use
# ============================================================================

set changed_nets [dict create]
set used_spares {}

proc mark_changed {net} {
  dict set ::changed_nets [$net getName] 1
}

# Moves a pin to another net, noting both nets as changed. A tie net keeps
# dont_touch, which is lifted for the edit alone.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    mark_changed $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  mark_changed $net
}

# Spare kinds that give each function, with the pins that take each operand.
# A NOR2 can also be an AOI21 with both AND inputs on one net, a NAND2 an
# OAI21 with both OR inputs on one net, and an inverter a two-input gate with
# both inputs on one net.
set realizations {
  nor2  {nor2 {A a B b} aoi21 {A1 a A2 a B b}}
  nand2 {nand2 {A a B b} oai21 {A1 a A2 a B b}}
  inv   {inv {A a} nand2 {A a B a} nor2 {A a B a}}
  aoi21 {aoi21 {A1 a A2 b B c}}
  oai21 {oai21 {A1 a A2 b B c}}
  buf   {buf_0 {A a} buf_1 {A a}}
}

# A spare that an earlier change took has its output connected
proc spare_in_use {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# The nearest unused spare that realizes a function, as {cell pins}
proc take_spare {function x y} {
  set best ""
  set best_distance 0
  foreach {kind pins} [dict get $::realizations $function] {
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {![string match spare_c*_r*_$kind $name] || $name in $::used_spares || [spare_in_use $inst]} continue
      lassign [center_of $inst] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $inst $pins]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no spare left for a $function"
  }
  lappend ::used_spares [[lindex $best 0] getName]
  [lindex $best 0] setDoNotTouch 0
  return $best
}

# A spare that an earlier change took and this one no longer needs goes
# back to its group: its inputs to the group's tie net, its output open, and
# dont_touch again. A net left with no pin is removed, and no longer counts
# as changed.
set returned_spares {}

proc return_spare {inst} {
  set name [$inst getName]
  if {![regexp {^(spare_c\d+_r\d+)_[a-z0-9_]+$} $name -> group]} {
    error "$name is not a spare cell"
  }
  set tie [[ord::get_db_block] findNet ${group}_tie_net]
  if {$tie eq "NULL"} {
    error "no tie net for spare group $group"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      move_pin $iterm $tie
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      if {[$net getITermCount] + [$net getBTermCount] == 0} {
        dict unset ::changed_nets [$net getName]
        odb::dbNet_destroy $net
      } else {
        mark_changed $net
      }
    }
  }
  $inst setDoNotTouch 1
  lappend ::returned_spares $name
}

# A gate of the change: the nearest spare that realizes the function, taken
# at the centre of the cells that drive its operands, its inputs moved from
# the tie net and its output on a new net
set eco_gates [dict create]

proc add_gate {name function operands} {
  set xs {}
  set ys {}
  set nets {}
  foreach source $operands {
    set net [source_net $source]
    lappend nets $net
    set driver [driver_of $net]
    if {$driver ne ""} {
      lassign [center_of [$driver getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lassign [take_spare $function $x $y] spare pins
  foreach {pin operand} $pins {
    set net [lindex $nets [lsearch -exact {a b c} $operand]]
    move_pin [$spare findITerm $pin] $net
  }
  set output [odb::dbNet_create [ord::get_db_block] ${::eco_prefix}_$name]
  [$spare findITerm Y] connect $output
  mark_changed $output
  dict set ::eco_gates $name $spare
  lassign [center_of $spare] spare_x spare_y
  puts $::report [format "gate %-10s %-6s %-22s at (%6.1f, %6.1f) um, %5.1f um from its drivers" $name $function \
    [$spare getName] [expr {$spare_x / double($::dbu)}] [expr {$spare_y / double($::dbu)}] \
    [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / double($::dbu)}]]
  return $output
}

# The net on an output pin, made for a spare whose output is still open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] ${::eco_prefix}_[$inst getName]_[string tolower $pin]]
    $iterm connect $net
    mark_changed $net
  }
  return [$iterm getNet]
}

# An operand is {gate NAME} for the output of a gate of the change, {net NET}
# for a net of the base netlist, or {qn CELL} for a flop's output
proc source_net {source} {
  lassign $source kind name
  switch $kind {
    gate    { return [[[dict get $::eco_gates $name] findITerm Y] getNet] }
    net     { return $name }
    qn      {
      set net [output_net [find_cell $name] QN]
      set copy [quietest_copy $net]
      if {$copy ne $net} {
        puts $::report "output of $name taken from its buffered copy [$copy getName]"
      }
      return $copy
    }
    default { error "unknown operand $source" }
  }
}


# The net ahead of any buffers that drive a net
proc through_buffers {net} {
  while {[set driver [driver_of $net]] ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# The input pins of a cell whose nets (through buffers) are driven by a cell
# of the given master pattern, or are the given net
proc inputs_from {inst test} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [through_buffers [$iterm getNet]]
    set driver [driver_of $net]
    if {[string match NET:* $test]} {
      if {[$net getName] eq [string range $test 4 end]} {
        lappend found $iterm
      }
    } elseif {$driver ne "" && [string match $test [[[$driver getInst] getMaster] getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

proc only {items what} {
  if {[llength $items] != 1} {
    error "expected one $what, found [llength $items]"
  }
  return [lindex $items 0]
}

proc cell_driving {iterm} {
  return [[driver_of [$iterm getNet]] getInst]
}


# ============================================================================
# Timing of the nets that the change reads
# ============================================================================

# Worst setup slack at SS of the paths through a net's driver, in ps
proc slack_through {net} {
  set driver [driver_of $net]
  set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set ends [find_timing_paths -path_delay max -scenes ss -through $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return 1e6
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# Of a net and its copies through buffers, the one whose driver's paths keep
# the most setup slack, so that a new load falls where the base has time to
# spare. The core reset fans out through a buffer tree whose first stages
# lie on clock-gate enable paths, and a spare on the flop's own net took
# 7 ps from one of them in the first trial on run 15's database.
proc quietest_copy {net} {
  set best $net
  set best_slack [slack_through $net]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set copy [[$inst findITerm Y] getNet]
      if {$copy eq "NULL"} continue
      lappend nets $copy
      set slack [slack_through $copy]
      if {$slack > $best_slack} {
        set best $copy
        set best_slack $slack
      }
    }
  }
  return $best
}

# ============================================================================
# Spare flops, their clocks and chains
# ============================================================================

# The ECO flops are spare flops near the registers that they work with
proc take_flop {near} {
  lassign [center_of [find_cell $near]] x y
  return [lindex [take_spare flop $x $y] 0]
}
dict set realizations flop {flop {}}

# The first clock gate above a leaf net, or "" when the leaf is reached from
# its port through buffers alone, and the port
proc leaf_source {net} {
  set gate ""
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by $master"
    }
  }
  return [list $gate [[lindex [$net getBTerms] 0] getName]]
}

# Chain links {from to distance} whose two flops sit on the leaf net: the
# SI net of the second comes, through any hold buffers, from the QN of the
# first
proc leaf_links {leaf x y} {
  set links {}
  foreach iterm [$leaf getITerms] {
    set flop [$iterm getInst]
    if {![string match SDFH* [[$flop getMaster] getName]] || [string match spare_* [$flop getName]]} continue
    set scan_net [[$flop findITerm SI] getNet]
    set driver [driver_of [through_buffers $scan_net]]
    if {$driver eq "" || [[$driver getMTerm] getName] ne "QN"} continue
    set from [$driver getInst]
    if {[[$from findITerm CLK] getNet] ne $leaf} continue
    lassign [center_of $flop] flop_x flop_y
    lappend links [list $from $flop [expr {abs($flop_x - $x) + abs($flop_y - $y)}]]
  }
  return [lsort -integer -index 2 $links]
}

# The nearest link on a leaf with the given gate and port, as {leaf link}
proc nearest_link {spare gate port} {
  lassign [center_of $spare] x y
  set best ""
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || ([driver_of $net] eq "" && ![llength [$net getBTerms]])} continue
    if {[leaf_source $net] ne [list $gate $port]} continue
    set links [leaf_links $net $x $y]
    if {[llength $links] && ($best eq "" || [lindex $links 0 2] < [lindex $best 1 2])} {
      set best [list $net [lindex $links 0]]
    }
  }
  return $best
}

# A flop joins its chain between two flops of its own leaf: the net ahead
# of the second flop's SI now feeds the ECO flop, whose QN feeds that SI
set scan_links {}
proc stitch {spare leaf from to} {
  move_pin [$spare findITerm CLK] $leaf
  move_pin [$spare findITerm SE] [[$to findITerm SE] getNet]
  move_pin [$spare findITerm SI] [[$to findITerm SI] getNet]
  move_pin [$to findITerm SI] [output_net $spare QN]
  lappend ::scan_links [list [$from getName] [$spare getName] [$to getName]]
}

# ============================================================================
# Parasitics and the stage's record of changes
# ============================================================================

# The base extraction is read over placement estimates, so that the new
# nets have estimates and the others their extracted values
proc update_parasitics {} {
  estimate_parasitics -placement
  if {$::eco_spef ne ""} {
    foreach corner {ss ff} {
      read_spef -corner $corner $::eco_spef
    }
  }
}

# A spare buffer ahead of a pin, taken near the pin's cell, as its name
proc buffer_ahead {pin} {
  lassign [center_of [$pin getInst]] x y
  lassign [take_spare buf $x $y] buffer
  move_pin [$buffer findITerm A] [$pin getNet]
  set output [odb::dbNet_create [ord::get_db_block] ${::eco_prefix}_hold_[$buffer getName]]
  [$buffer findITerm Y] connect $output
  mark_changed $output
  move_pin $pin $output
  update_parasitics
  return [$buffer getName]
}

# The changed nets and the new chain links, for the next step and the route
proc write_changes {stage_dir} {
  set out [open $stage_dir/scan_links.txt w]
  foreach link $::scan_links {
    puts $out $link
  }
  close $out
  set out [open $stage_dir/changed_nets.txt w]
  foreach name [lsort [dict keys $::changed_nets]] {
    puts $out $name
  }
  close $out
  puts $::report "spares used [llength $::used_spares], returned [llength $::returned_spares], nets changed [dict size $::changed_nets]"
  close $::report
  write_db $stage_dir/bromyard_lbt.odb
}
