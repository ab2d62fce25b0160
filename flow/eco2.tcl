# ----------------------------------------------------------------------------
# eco2.tcl : ECO 2 built from spare cells on ECO 1's layout
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/spares.tcl
source flow/eco_edit.tcl
set eco_prefix eco2
set eco_build  build/eco2
set stage_dir  $eco_build/edit
file mkdir $stage_dir

read_libraries {ss ff}
read_db $::env(ECO2_START)/bromyard_lbt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $stage_dir/eco2.rpt w]
fconfigure $report -buffering line

set ::clock_tree_built 1
read_constraints constraints/bromyard_lbt_func.sdc
source $platform_dir/setRC.tcl
set eco_spef $::env(ECO2_SPEF)
update_parasitics

# ============================================================================
# Base netlist points
# ============================================================================

# Registers by name, gates found from them and checked by kind, so that a
# netlist other than the one this was written for stops the script
set awready      {u_axi_regs.s_axi_awready$_SDFF_PP0_}
set awvalid      {u_axi_regs.awvalid_q$_DFF_P_}
set wvalid       {u_axi_regs.wvalid_q$_DFF_P_}
set arvalid      {u_axi_regs.arvalid_q$_DFF_P_}
set read_pending {u_axi_regs.read_pending$_SDFF_PP0_}
set config_gate  {u_axi_regs.u_config_clock_gate.u_icg}
set stage_b      {u_nav.stage_b$_SDFF_PP0_}
set scan_active  {u_nav.scan_active$_SDFFE_PP0P_}
set scan_stage0  {u_nav.scan_stage0$_SDFF_PP0_}
set tick_pulse   {u_timebase.tick_pulse$_SDFF_PP0_}

# The loads of a net and of the buffers behind it, as pins
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[loads_through_buffers [[$inst findITerm Y] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

# The load pins of a register's QN (through buffers) on cells of a master
# pattern
proc qn_loads {flop pattern} {
  set found {}
  foreach iterm [loads_through_buffers [net_of $flop QN]] {
    if {[string match $pattern [master_of $iterm]]} {
      lappend found $iterm
    }
  }
  return $found
}

# Write channel. AWREADY's QN feeds the response's OA21 (B), the NAND2 that
# forms the configuration clock enable (rst | AWREADY) and an inverter whose
# output drives the ports and the write decode.
set response_pin [only [qn_loads $awready OA21*] "OA21 load of $awready"]
set enable_pin   [only [qn_loads $awready NAND2*] "NAND2 load of $awready"]
set enable_gate  [$enable_pin getInst]
set enable_net   [[$enable_gate findITerm Y] getNet]
set not_reset_pin [expr {$enable_pin eq [$enable_gate findITerm A] ? [$enable_gate findITerm B] : [$enable_gate findITerm A]}]
set not_reset_net [$not_reset_pin getNet]
set awready_inverter [[only [qn_loads $awready INV*] "inverter load of $awready"] getInst]
set awready_net [[$awready_inverter findITerm Y] getNet]

# The configuration enable reaches the clock gate and the AWREADY next state
set gate_enable_pin [[find_cell $config_gate] findITerm ENA]
if {[$gate_enable_pin getNet] ne $enable_net} {
  error "$config_gate/ENA is not on [$enable_net getName]"
}
set ready_block_pin ""
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal] && $iterm ne $gate_enable_pin} {
    if {$ready_block_pin ne ""} {
      error "[$enable_net getName] has more than one load beside the clock gate"
    }
    set ready_block_pin $iterm
  }
}
if {$ready_block_pin eq ""} {
  error "[$enable_net getName] does not reach the AWREADY next state"
}

# The write decode takes AWREADY from the inverter's net, beside the port
# buffers
set decode_pins {}
foreach iterm [$awready_net getITerms] {
  if {[$iterm isInputSignal] && ![string match BUF* [master_of $iterm]]} {
    lappend decode_pins $iterm
  }
}
puts $report "write decode pins on [$awready_net getName]: [llength $decode_pins]"

# Read channel. read_pending's QN feeds the RVALID OA21 (B), the ARREADY
# next state, and an inverter whose output enables the read data clock gate.
set rvalid_pin [only [qn_loads $read_pending OA21*] "OA21 load of $read_pending"]
set pending_inverter [[only [qn_loads $read_pending INV*] "inverter load of $read_pending"] getInst]
set rdata_gate_pin [only [loads_through_buffers [[$pending_inverter findITerm Y] getNet]] \
                      "load of [$pending_inverter getName]"]
if {![string match ICG* [master_of $rdata_gate_pin]] || [[$rdata_gate_pin getMTerm] getName] ne "ENA"} {
  error "the read_pending inverter does not drive a clock gate enable"
}

# NAV arbitration. The scan issue gate (D of scan_stage0) takes the queue's
# empty flag through a buffer tree, which serves the arbitration alone. The
# timebase load interlock reads the same flag ahead of that tree and keeps
# it.
set issue_scan_gate [[driver_of [net_of $scan_stage0 D]] getInst]
set empty_pin ""
foreach iterm [$issue_scan_gate getITerms] {
  if {![$iterm isInputSignal]} continue
  set net [$iterm getNet]
  set head ""
  while {[set driver [driver_of $net]] ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set head [[$driver getInst] findITerm A]
    set net [$head getNet]
  }
  if {$head eq "" || $driver eq "" || ![string match AND* [[[$driver getInst] getMaster] getName]]} continue
  set inputs_are_occupied 1
  foreach input [[$driver getInst] getITerms] {
    if {![$input isInputSignal]} continue
    set source [driver_of [$input getNet]]
    if {$source eq "" || ![string match AND* [[[$source getInst] getMaster] getName]]} {
      set inputs_are_occupied 0
    }
  }
  if {$inputs_are_occupied} {
    set empty_pin $head
  }
}
if {$empty_pin eq ""} {
  error "no buffered queue empty flag found at [$issue_scan_gate getName]"
}
set empty_net [$empty_pin getNet]
puts $report "queue empty net [$empty_net getName], arbitration tree from [[$empty_pin getInst] getName]"

# ============================================================================
# Flops
# ============================================================================

set pending_flop [take_flop $awready]
set pending_name [$pending_flop getName]
puts $report "write pending flop $pending_name"

# ============================================================================
# Logic
# ============================================================================

# A write takes effect one edge after its handshake, if both valids were
# high at the handshake
add_gate valids       nor2  [list [list qn $awvalid] [list qn $wvalid]]
add_gate valids_n     inv   [list {gate valids}]
add_gate write        nor2  [list [list qn $pending_name] {gate valids_n}]
add_gate write_n      inv   [list {gate write}]
add_gate enable       nand2 [list [list net $not_reset_net] {gate write_n}]
add_gate old_enable_n inv   [list [list net $enable_net]]
add_gate ready_block  nand2 [list {gate old_enable_n} [list qn $pending_name]]
add_gate reset        inv   [list [list net $not_reset_net]]
add_gate pending_d    nor2  [list [list qn $awready] {gate reset}]

# Read data and RVALID load only if ARVALID was high at the address edge
add_gate read         nor2  [list [list qn $read_pending] [list qn $arvalid]]
add_gate read_n       inv   [list {gate read}]

# The scan takes the edge after an update's second read (stage b) while it
# runs: the arbitration sees the queue as empty then
add_gate owed_active  nor2  [list [list qn $stage_b] [list qn $scan_active]]
add_gate owed_n       nand2 [list {gate owed_active} [list qn $tick_pulse]]
add_gate empty_n      inv   [list [list net $empty_net]]
add_gate empty        nand2 [list {gate empty_n} {gate owed_n}]

# ============================================================================
# Base pins moved to the new logic
# ============================================================================

move_pin $response_pin    [source_net {gate write_n}]
move_pin $gate_enable_pin [source_net {gate enable}]
move_pin $ready_block_pin [source_net {gate ready_block}]
foreach iterm $decode_pins {
  move_pin $iterm [source_net {gate write}]
}
move_pin $rvalid_pin      [source_net {gate read_n}]
move_pin $rdata_gate_pin  [source_net {gate read}]
move_pin $empty_pin       [source_net {gate empty}]
move_pin [$pending_flop findITerm D] [source_net {gate pending_d}]

# The ID's metal revision goes from 2 to 3 (0x4C425403). ECO 1 cleared bit
# 0 of the ID word with two spares ahead of the AND2 that gives RDATA[0]'s D
# with the reset: an inverter of the base's read value and an AOI21,
# eco1_read_0 = value & ~ID select. Bit 0 of the ID is 1 again, as in the
# base netlist, so the AND2 takes the base's value net once more and both
# spares return to their group.
set rdata0   {u_axi_regs.s_axi_rdata\[0\]$_SDFF_PN0_}
set id_net   [$block findNet eco1_read_0]
if {$id_net eq "NULL"} {
  error "ECO 1's net eco1_read_0 is not in the database"
}
set id_aoi [[driver_of $id_net] getInst]
set id_inv [cell_driving [$id_aoi findITerm A1]]
if {![string match AOI21* [[$id_aoi getMaster] getName]] || ![string match INV* [[$id_inv getMaster] getName]]} {
  error "eco1_read_0 is not formed by a spare AOI21 and inverter"
}
set id_and [only [lmap iterm [$id_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] \
              "load of eco1_read_0"]
if {[[driver_of [net_of $rdata0 D]] getInst] ne [$id_and getInst]
    || ![string match AND2* [master_of $id_and]]} {
  error "eco1_read_0 does not reach the D of $rdata0 through an AND2"
}
set value_net [[$id_inv findITerm A] getNet]
move_pin $id_and $value_net
return_spare $id_aoi
return_spare $id_inv
puts $report "ID bit 0: [[$id_and getInst] getName]/[[$id_and getMTerm] getName] from eco1_read_0 to\
  [$value_net getName]; spares returned: [$id_aoi getName] [$id_inv getName]"

# ============================================================================
# Clock and chain of the ECO flop
# ============================================================================

set found [nearest_link $pending_flop "" axi_clk]
if {$found eq ""} {
  error "no chain link on an ungated axi_clk leaf"
}
lassign $found leaf link
stitch $pending_flop $leaf [lindex $link 0] [lindex $link 1]
puts $report "$pending_name: leaf [$leaf getName] (ungated axi_clk), chain [[lindex $link 0] getName] -> $pending_name -> [[lindex $link 1] getName]"

# ============================================================================
# Hold of the new data pins
# ============================================================================

update_parasitics
set hold_margin_ps 15.0
for {set added 0} {$added < 2} {incr added} {
  set slack [path_slack min ff $pending_name/D]
  if {$slack >= $hold_margin_ps} break
  set buffer [buffer_ahead [$pending_flop findITerm D]]
  puts $report [format "%s/D: hold %.1f ps at FF, %s added" $pending_name $slack $buffer]
}
puts $report [format "%s/D: hold %.1f ps at FF, setup %.1f ps at SS" $pending_name \
  [path_slack min ff $pending_name/D] [path_slack max ss $pending_name/D]]
write_slack $report "after the change, base extraction with estimates for new nets"

write_changes $stage_dir
