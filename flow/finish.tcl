# ----------------------------------------------------------------------------
# finish.tcl : fill, final checks, DEF, GDS and layout picture
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_build   $::env(FLOW_BUILD)

# The routed database, or the ECO's, goes to finish/ or final/
set source_dir $flow_build/$::env(LAYOUT_FROM)
set stage_dir  $flow_build/$::env(LAYOUT_TO)

read_db $source_dir/bromyard_lbt.odb
set block [ord::get_db_block]

# ============================================================================
# Fill and supplies
# ============================================================================

# Plain fillers only, in each threshold flavour, since the placer fills a gap
# with the flavour of the cells beside it. Decap cells placed after routing
# can break spacing to the M1 wires beside them.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect

# ============================================================================
# Checks
# ============================================================================

check_placement -verbose -report_file_name $stage_dir/placement.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $stage_dir/$net.grid.rpt
}

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets have no wires: [lrange $unrouted 0 4]"
}

# ============================================================================
# Database, DEF and netlist
# ============================================================================

# The DEF is written before any extraction, which drops the router's patches
write_db  $stage_dir/bromyard_lbt.odb
write_def $stage_dir/bromyard_lbt.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $stage_dir/bromyard_lbt.v

# ============================================================================
# GDS
# ============================================================================

# The platform's layer map writes pins to datatype 251 and labels to 2, as
# the decks read them. Its LEF paths are made absolute, since KLayout takes
# relative ones from the DEF's folder and silently drops the vias otherwise.
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64} {
  lappend lef_files $platform_dir/lef/$sram.lef
}
set source [open $platform_dir/KLayout/asap7.lyt]
set technology [read $source]
close $source
set lef_entries [join [lmap file $lef_files {string cat <lef-files> [file normalize $file] </lef-files>}] ""]
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology
set target [open $stage_dir/klayout.lyt w]
puts -nonewline $target $technology
close $target

# The SRAM views are abstracts with no GDS, so their cells stay empty
set gds_files [lmap vt {L R SL} {string cat $platform_dir/gds/asap7sc7p5t_28_ ${vt} _220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz \
  -rd design_name=bromyard_lbt \
  -rd in_def=$stage_dir/bromyard_lbt.def \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=$stage_dir/bromyard_lbt.gds \
  -rd tech_file=$stage_dir/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $stage_dir/gds.log

# ============================================================================
# Layout picture
# ============================================================================

# Signal metal M3 to M7, one colour a layer. The M2 rails and the M8 and M9
# straps would cover the rest at this scale.
set picture [open $stage_dir/picture.py w]
puts $picture [string map [list @GDS@ $stage_dir/bromyard_lbt.gds @PNG@ $stage_dir/bromyard_lbt.png] {
import pya

colours = {30: 0x36c95a, 40: 0xff5c5c, 50: 0xffb02e, 60: 0xb26bff, 70: 0x2ed6d6}
view = pya.LayoutView()
view.load_layout("@GDS@", False)
view.clear_layers()
for number, colour in colours.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image("@PNG@", 1500, 1000)
}]
close $picture
exec klayout -zz -r $stage_dir/picture.py >& $stage_dir/picture.log
