# ----------------------------------------------------------------------------
# views_check.tcl : abstract and timing models read back at a top
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_build   $::env(FLOW_BUILD)
set stage_dir    $flow_build/views
set report_file  $::env(VIEW_REPORT)

# VIEW_MODEL_SS and VIEW_MODEL_FF name other models to check
set models [dict create ss $stage_dir/bromyard_lbt_ss.lib ff $stage_dir/bromyard_lbt_ff.lib]
foreach corner {ss ff} {
  set name VIEW_MODEL_[string toupper $corner]
  if {[info exists ::env($name)]} {
    dict set models $corner $::env($name)
  }
}

# Both sides come from the same timer on the same extraction, so a sound
# model differs by table interpolation only (under 1 ps on run 13). The
# faults met so far were larger: the port load counted twice in the output
# tables (12 ps at FF, 27 at SS) and the port driver counted into every arc
# (25 ps). 5 ps also stays below the 8 ps hold uncertainty.
set tolerance_ps 5.0

# ============================================================================
# Abstract and models
# ============================================================================

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $stage_dir/bromyard_lbt.lef

define_corners ss ff
foreach corner {ss ff} {
  read_liberty -corner $corner [dict get $models $corner]
}

# ============================================================================
# Pins of abstract, models and netlist
# ============================================================================

set master [[ord::get_db] findMaster bromyard_lbt]
set lef_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}

# The netlist declares its ports as buses and single bits
set netlist_pins {}
set source [open $stage_dir/bromyard_lbt.v]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;} $line -> direction high low name]} {
    if {$high eq ""} {
      dict set netlist_pins $name $direction
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set netlist_pins $name\[$bit\] $direction
      }
    }
  }
}
close $source

# Bus names are left out of the models' pins, since their bits are listed.
# So are the supplies, which write_timing_model lists as plain inputs.
set pin_sets [dict create abstract $lef_pins netlist $netlist_pins]
foreach corner {ss ff} {
  set names {}
  foreach pin [get_lib_pins bromyard_lbt_$corner/bromyard_lbt/*] {
    dict set names [get_name $pin] [get_property $pin direction]
  }
  set buses {}
  foreach name [dict keys $names] {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict set buses $bus 1
    }
  }
  set model_pins {}
  dict for {name direction} $names {
    if {![dict exists $buses $name] && $name ni $supply_pins} {
      dict set model_pins $name $direction
    }
  }
  dict set pin_sets "$corner model" $model_pins
}

dict for {view pins} $pin_sets {
  set differences {}
  dict for {name direction} $lef_pins {
    if {![dict exists $pins $name]} {
      lappend differences "$name missing"
    } elseif {[dict get $pins $name] ne $direction} {
      lappend differences "$name [dict get $pins $name]"
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $lef_pins $name]} {
      lappend differences "$name extra"
    }
  }
  if {[llength $differences]} {
    error "$view pins differ from the abstract's: [join [lrange $differences 0 4] {, }]"
  }
}
puts "[dict size $lef_pins] signal pins agree in abstract, netlist and both models"

# ============================================================================
# Top-level netlist
# ============================================================================

# One instance of the block, each pin on a top-level port of its own name
set directions {}
set bits {}
dict for {name direction} $lef_pins {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict set directions $base $direction
    dict lappend bits $base $bit
  } else {
    dict set directions $name $direction
  }
}

set declarations {}
set connections {}
dict for {name direction} $directions {
  set range ""
  if {[dict exists $bits $name]} {
    set indices [lsort -integer [dict get $bits $name]]
    set range "\[[lindex $indices end]:[lindex $indices 0]\] "
  }
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}

set wrapper_file $stage_dir/bromyard_lbt_wrapper.v
set target [open $wrapper_file w]
puts $target "module bromyard_lbt_wrapper ([join [dict keys $directions] {, }]);"
puts $target [join $declarations \n]
puts $target "  bromyard_lbt u_block (\n[join $connections ,\n]\n  );"
puts $target "endmodule"
close $target

utl::teeStringBegin
read_verilog $wrapper_file
link_design bromyard_lbt_wrapper
set link_messages [utl::teeStringEnd]
if {[regexp {(WARNING|ERROR) [^\n]*} $link_messages complaint]} {
  error "the top-level netlist does not link cleanly: $complaint"
}

# ============================================================================
# Arcs of the models against the block
# ============================================================================

source flow/port_arcs.tcl
constrain_arc_ports

# The model holds one clock-to-output table an output, from its longest
# path, so the shortest clock-to-output is not compared. It is listed apart,
# because a top's hold from these outputs reads long by the difference.
set compared_rows {}
set shortest_rows {}
set databases {}
set over 0
foreach corner {ss ff} {
  set model_arcs [measure_arc_ports $corner]

  set source [open $stage_dir/block_arcs_$corner.txt]
  set block_arcs {}
  foreach line [split [string trim [read $source]] \n] {
    if {[regexp {^# database (.*)$} $line -> database]} {
      lappend databases $database
    } elseif {[regexp {^#} $line]} {
      continue
    } elseif {[regexp {^(\S+)\s+(\w+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$} $line -> port check nominal derated]} {
      dict set block_arcs $port $check [list $nominal $derated]
    } else {
      error "unreadable line in block_arcs_$corner.txt: $line"
    }
  }
  close $source

  dict for {port checks} $model_arcs {
    dict for {check model} $checks {
      if {![dict exists $block_arcs $port $check]} {
        error "block_arcs_$corner.txt has no $check at $port"
      }
      lassign [dict get $block_arcs $port $check] nominal derated
      set difference [expr {round(($model - $nominal) * 100) / 100.0}]
      if {$check eq "clock_to_output_min"} {
        lappend shortest_rows [format "%-15s %-6s %9.2f %9.2f %8.2f %9.2f" \
          $port $corner $model $nominal $difference $derated]
      } else {
        set status ""
        if {abs($difference) > $tolerance_ps} {
          set status "over"
          incr over
        }
        lappend compared_rows [string trimright [format "%-15s %-16s %-6s %9.2f %9.2f %8.2f %9.2f  %s" \
          $port $check $corner $model $nominal $difference $derated $status]]
      }
      dict unset block_arcs $port $check
    }
  }
  dict for {port checks} $block_arcs {
    if {[dict size $checks]} {
      error "the model has no [dict keys $checks] at $port for $corner"
    }
  }
}

if {[llength [lsort -unique $databases]] != 1} {
  error "the corners come from different databases: [lsort -unique $databases]"
}

# ============================================================================
# Report
# ============================================================================

set target [open $report_file w]
puts $target "Hand-off timing models read back at a top level"
puts $target ""
puts $target "database   [lindex $databases 0]"
puts $target "models     [dict get $models ss]"
puts $target "           [dict get $models ff]"
puts $target "tolerance  $tolerance_ps ps between model and block"
puts $target ""
puts $target "Model arcs are timed at the ports of a top that holds the abstract and"
puts $target "the models. Block arcs are timed on the final database with its"
puts $target "extraction. Both have zero port delays against the clock edge at the"
puts $target "clock pin, ideal input edges, 10 fF loads and neither derates nor"
puts $target "uncertainty. The ocv column is the block with its 5% OCV, which the"
puts $target "model does not hold."
puts $target ""
puts $target [format "%-15s %-16s %-6s %9s %9s %8s %9s" port check corner model_ps block_ps diff_ps ocv_ps]
puts $target [join $compared_rows \n]
puts $target ""
puts $target "[llength $compared_rows] arcs compared, $over over $tolerance_ps ps"
puts $target ""
puts $target "Shortest clock-to-output, which the model takes from its longest path"
puts $target ""
puts $target [format "%-15s %-6s %9s %9s %8s %9s" port corner model_ps block_ps diff_ps ocv_ps]
puts $target [join $shortest_rows \n]
close $target

set source [open $report_file]
puts [read $source]
close $source

if {$over} {
  error "$over model arcs differ from the block by more than $tolerance_ps ps"
}
