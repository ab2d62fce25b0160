# ----------------------------------------------------------------------------
# port_arcs.tcl : setup, hold and clock-to-output at named ports
# ----------------------------------------------------------------------------

# Named ports and their clocks
set arc_ports {
  mac_req_valid   core_clk
  dfe_i[0]        core_clk
  nav_valid       core_clk
  mac_grant[0]    core_clk
  s_axi_rdata[0]  axi_clk
}

# Arcs are taken as the timing model defines them: against the clock edge
# at the block's own clock pin, with zero port delays, ideal input edges,
# 10 fF loads and neither derates nor uncertainty.
proc constrain_arc_ports {} {
  global arc_ports
  create_clock -name core_clk -period 1000 -waveform {0 500}  [get_ports core_clk]
  create_clock -name axi_clk  -period 2000 -waveform {0 1000} [get_ports axi_clk]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports scan_en]
  set_load 10 [all_outputs]
  dict for {port clock} $arc_ports {
    if {[get_property [get_ports $port] direction] eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }
}

# Worst path from or to a port, or an error where none is timed
proc port_path {port side scene} {
  set direction [get_property [get_ports $port] direction]
  set ends [expr {$direction eq "input" ? "-from" : "-to"}]
  set path [lindex [find_timing_paths $ends [get_ports $port] -path_delay $side -scenes $scene] 0]
  if {$path eq ""} {
    error "no timed $side path at port $port in scene $scene"
  }
  return $path
}

# {port {check ps}} in one scene. Setup and hold at inputs, and the longest
# and shortest clock-to-output at outputs.
proc measure_arc_ports {scene} {
  global arc_ports
  set arcs {}
  dict for {port clock} $arc_ports {
    set period [get_property [get_clocks $clock] period]
    set late  [get_property [port_path $port max $scene] slack]
    set early [get_property [port_path $port min $scene] slack]
    if {[get_property [get_ports $port] direction] eq "input"} {
      dict set arcs $port setup [expr {$period - $late}]
      dict set arcs $port hold  [expr {-$early}]
    } else {
      dict set arcs $port clock_to_output     [expr {$period - $late}]
      dict set arcs $port clock_to_output_min $early
    }
  }
  return $arcs
}
