# ----------------------------------------------------------------------------
# eco1.tcl : ECO 1 built from spare cells on the final layout
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/spares.tcl
set eco_build build/eco1
set stage_dir $eco_build/edit
file mkdir $stage_dir

read_libraries {ss ff}
read_db $flow_build/final/bromyard_lbt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $stage_dir/eco1.rpt w]
fconfigure $report -buffering line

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
  $iterm connect $net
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

# The nearest unused spare that realizes a function, as {cell pins}
proc take_spare {function x y} {
  set best ""
  set best_distance 0
  foreach {kind pins} [dict get $::realizations $function] {
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {![string match spare_c*_r*_$kind $name] || $name in $::used_spares} continue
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
  set output [odb::dbNet_create [ord::get_db_block] eco1_$name]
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
    set net [odb::dbNet_create [ord::get_db_block] eco1_[$inst getName]_[string tolower $pin]]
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

# ============================================================================
# Base netlist points
# ============================================================================

# The change reads registers by name and finds the gates that it re-drives
# from the registers, so that a netlist other than the one this was written
# for stops the script rather than giving a wrong change.
set axi_reset   {u_axi_reset.rst$_DFF_P_}
set core_reset  {u_core_reset.rst$_DFF_P_}
set reset_pin   {u_core_reset.reset_pin_q$_DFF_P_}
set ready       {u_core_reset.ready_q$_DFF_P_}
set clear_event {u_status_clear_rx.event_pulse$_DFF_P_}
set mac_valid   {u_backoff.mac_req_valid_q$_DFF_P_}
set nav_valid   {u_nav.nav_valid_q$_DFF_P_}
set mask_0      {u_axi_regs.status_clear_mask\[0\]$_SDFFCE_PP0P_}
set mask_1      {u_axi_regs.status_clear_mask\[1\]$_SDFFCE_PP0P_}
set toggle      {u_axi_regs.status_clear_toggle$_SDFFCE_PP0P_}
foreach bit {0 1 2} {
  set wdata($bit) [format {u_axi_regs.wdata_q\[%d\]$_DFF_P_} $bit]
  set rdata($bit) [format {u_axi_regs.s_axi_rdata\[%d\]$_SDFF_PN0_} $bit]
}
foreach bit {0 1 2 3 4 5} {
  set read_word($bit) [format {u_axi_regs.read_word\[%d\]$_DFF_P_} $bit]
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

# Mask bits 0 and 1 load through OA21 (A1 this bit's write, A2 the held bit,
# B the reset), the held bit through a NOR2 of the flop's output and the
# other bit's write
foreach bit {0 1} other {1 0} mask [list $mask_0 $mask_1] {
  set load_gate [[driver_of [net_of $mask D]] getInst]
  if {![string match OA21* [[$load_gate getMaster] getName]]} {
    error "$mask/D is not driven by an OA21"
  }
  set flop_net [[net_of $mask QN] getName]
  set hold_gate ""
  foreach iterm [inputs_from $load_gate NOR2*] {
    if {[llength [inputs_from [cell_driving $iterm] NET:$flop_net]]} {
      set hold_gate [cell_driving $iterm]
    }
  }
  if {$hold_gate eq ""} {
    error "[$load_gate getName] has no NOR2 input that holds $mask"
  }
  set write_pin($other) ""
  foreach iterm [$hold_gate getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getNet] getName] ne $flop_net} {
      set write_pin($other) $iterm
    }
  }
  if {$write_pin($other) eq ""} {
    error "the hold gate of $mask has no write input"
  }
  set axi_reset_net [[$load_gate findITerm B] getNet]
  if {[[through_buffers $axi_reset_net] getName] ne [[net_of $axi_reset QN] getName]} {
    error "the reset input of [$load_gate getName] does not come from $axi_reset"
  }
}

# The write of bit 1 is NOR2(wdata_q[1], not selected), which gives the
# select term that every new write term shares
set write_1_gate [cell_driving $write_pin(1)]
set unselected ""
foreach iterm [$write_1_gate getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getNet] getName] ne [[net_of $wdata(1) QN] getName]} {
    set unselected [$iterm getNet]
  }
}
if {$unselected eq "" || ![string match NOR2* [[$write_1_gate getMaster] getName]]} {
  error "the bit 1 write gate [$write_1_gate getName] is not NOR2(wdata_q\[1\], unselected)"
}

# The toggle flips through XNOR2(toggle, no clear), under an AND2 with the
# reset
set toggle_gate [[driver_of [net_of $toggle D]] getInst]
set flip_gate [cell_driving [only [inputs_from $toggle_gate XNOR2*] "XNOR2 input of [$toggle_gate getName]"]]
set no_clear_pin [only [inputs_from $flip_gate AO21*] "AO21 input of [$flip_gate getName]"]

# Each read data flop loads AND2(high address bits zero, read word bit)
foreach bit {0 1 2} {
  set and_gate [[driver_of [net_of $rdata($bit) D]] getInst]
  if {![string match AND2* [[$and_gate getMaster] getName]]} {
    error "$rdata($bit)/D is not driven by an AND2"
  }
  set high_pin [only [inputs_from $and_gate AND4*] "AND4 input of [$and_gate getName]"]
  set read_pin($bit) [expr {$high_pin eq [$and_gate findITerm A] ? [$and_gate findITerm B] : [$and_gate findITerm A]}]
}

# ============================================================================
# Flops
# ============================================================================

# The ECO flops are spare flops near the registers that they work with
proc take_flop {near} {
  lassign [center_of [find_cell $near]] x y
  return [lindex [take_spare flop $x $y] 0]
}
dict set realizations flop {flop {}}

set status_flop [take_flop $clear_event]
set mask_flop   [take_flop $mask_0]
set status_name [$status_flop getName]
set mask_name   [$mask_flop getName]
puts $report "STATUS bit 2 flop $status_name, clear mask bit 2 flop $mask_name"

# ============================================================================
# Timing
# ============================================================================

# The base extraction is read over placement estimates, so that the new
# nets have estimates and the others their extracted values
set ::clock_tree_built 1
read_constraints constraints/bromyard_lbt_func.sdc
source $platform_dir/setRC.tcl
proc update_parasitics {} {
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $::flow_build/eco/bromyard_lbt.spef
  }
}
update_parasitics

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
# Logic
# ============================================================================

# Clear condition and mask bit 2 (AXI register clock). A write of STATUS now
# clears when any of data bits 2:0 is 1, and mask bit 2 loads with the rest.
add_gate clear_01  aoi21 [list [list qn $wdata(0)] [list qn $wdata(1)] [list net $unselected]]
add_gate write_2   nor2  [list [list qn $wdata(2)] [list net $unselected]]
add_gate write_12  aoi21 [list [list qn $wdata(1)] [list qn $wdata(2)] [list net $unselected]]
add_gate write_02  aoi21 [list [list qn $wdata(0)] [list qn $wdata(2)] [list net $unselected]]
add_gate no_clear  nor2  [list {gate clear_01} {gate write_2}]
add_gate mask_hold nor2  [list [list qn $mask_name] {gate clear_01}]
add_gate mask_next oai21 [list {gate write_2} {gate mask_hold} [list net $axi_reset_net]]
add_gate mask_d    inv   [list {gate mask_next}]

# STATUS bit 2 (ungated core clock): set by a request or update offered
# while the pin is high and the ports are not ready, cleared by the event
# with mask bit 2, and the set wins
add_gate offered   nand2 [list [list qn $mac_valid] [list qn $nav_valid]]
add_gate not_ready nand2 [list {gate offered} [list qn $ready]]
add_gate set       nor2  [list {gate not_ready} [list qn $reset_pin]]
add_gate clear     nor2  [list [list qn $clear_event] [list qn $mask_name]]
add_gate keep      nor2  [list [list qn $status_name] {gate clear}]
add_gate next      oai21 [list {gate set} {gate keep} [list qn $core_reset]]
add_gate status_d  inv   [list {gate next}]

# Read data: ID bits 1:0 read 10 instead of 01, and STATUS bit 2 is read
# where the word's bit 2 was 0
add_gate word_high nand2 [list [list qn $read_word(5)] [list qn $read_word(4)]]
add_gate word_mid  nand2 [list [list qn $read_word(3)] [list qn $read_word(2)]]
add_gate word_52   nor2  [list {gate word_high} {gate word_mid}]
add_gate word_52_n inv   [list {gate word_52}]
add_gate word_10   nand2 [list [list qn $read_word(1)] [list qn $read_word(0)]]
add_gate id_select nor2  [list {gate word_52_n} {gate word_10}]
add_gate read_0_n  inv   [list [list net [$read_pin(0) getNet]]]
add_gate read_0    nor2  [list {gate read_0_n} {gate id_select}]
add_gate read_1_n  nor2  [list [list net [$read_pin(1) getNet]] {gate id_select}]
add_gate read_1    inv   [list {gate read_1_n}]
add_gate status    inv   [list [list qn $status_name]]
add_gate status_0  nand2 [list [list qn $read_word(0)] {gate status}]
add_gate status_sel nor2 [list {gate status_0} [list qn $read_word(1)]]
add_gate read_2_n  aoi21 [list {gate word_52} {gate status_sel} [list net [$read_pin(2) getNet]]]
add_gate read_2    inv   [list {gate read_2_n}]

# ============================================================================
# Base pins moved to the new logic
# ============================================================================

move_pin $write_pin(1)  [source_net {gate write_12}]
move_pin $write_pin(0)  [source_net {gate write_02}]
move_pin $no_clear_pin  [source_net {gate no_clear}]
move_pin $read_pin(0)   [source_net {gate read_0}]
move_pin $read_pin(1)   [source_net {gate read_1}]
move_pin $read_pin(2)   [source_net {gate read_2}]
move_pin [$mask_flop findITerm D]   [source_net {gate mask_d}]
move_pin [$status_flop findITerm D] [source_net {gate status_d}]

# ============================================================================
# Clocks of the ECO flops
# ============================================================================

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

set core_leaf [nearest_link $status_flop "" core_clk]
if {$core_leaf eq ""} {
  error "no chain link on an ungated core_clk leaf"
}
lassign $core_leaf leaf link
stitch $status_flop $leaf [lindex $link 0] [lindex $link 1]
puts $report "$status_name: leaf [$leaf getName] (ungated core_clk), chain [[lindex $link 0] getName] -> $status_name -> [[lindex $link 1] getName]"

set register_gate [lindex [leaf_source [net_of $mask_0 CLK]] 0]
set axi_leaf [nearest_link $mask_flop $register_gate axi_clk]
if {$axi_leaf eq ""} {
  error "no chain link on a leaf of the AXI register clock gate $register_gate"
}
lassign $axi_leaf leaf link
stitch $mask_flop $leaf [lindex $link 0] [lindex $link 1]
puts $report "$mask_name: leaf [$leaf getName] (under $register_gate), chain [[lindex $link 0] getName] -> $mask_name -> [[lindex $link 1] getName]"

# ============================================================================
# Timing and shift hold
# ============================================================================

# Each ECO flop's data pin and each new shift link takes spare buffers ahead
# of the pin until its FF hold slack reaches the margin, two at most, since
# a group holds two buffers for its flop
set hold_margin_ps 15.0
set hold_pins {}
foreach link $scan_links {
  lassign $link from spare to
  lappend hold_pins $spare D $spare SI $to SI
}
foreach {sink pin_name} $hold_pins {
  for {set added 0} {$added < 2} {incr added} {
    set slack [path_slack min ff $sink/$pin_name]
    if {$slack >= $hold_margin_ps} break
    set pin [pin_of $sink $pin_name]
    lassign [center_of [$pin getInst]] x y
    lassign [take_spare buf $x $y] buffer
    move_pin [$buffer findITerm A] [$pin getNet]
    set output [odb::dbNet_create $block eco1_hold_[$buffer getName]]
    [$buffer findITerm Y] connect $output
    mark_changed $output
    move_pin $pin $output
    update_parasitics
    puts $report [format "%s/%s: hold %.1f ps at FF, %s added" $sink $pin_name $slack [$buffer getName]]
  }
  puts $report [format "%s/%s: hold %.1f ps at FF, setup %.1f ps at SS" $sink $pin_name \
    [path_slack min ff $sink/$pin_name] [path_slack max ss $sink/$pin_name]]
}

# Setup and hold at the base flops whose data logic the change re-drives
foreach flop [list $mask_0 $mask_1 $toggle $rdata(0) $rdata(1) $rdata(2)] {
  puts $report [format "%s/D: setup %.1f ps at SS, hold %.1f ps at FF" $flop \
    [path_slack max ss $flop/D] [path_slack min ff $flop/D]]
}
write_slack $report "after the change, base extraction with estimates for new nets"

# ============================================================================
# Database and changed nets
# ============================================================================

set out [open $stage_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $out $name
}
close $out
puts $report "spares used [llength $used_spares], nets changed [dict size $changed_nets]"
close $report
write_db $stage_dir/bromyard_lbt.odb
