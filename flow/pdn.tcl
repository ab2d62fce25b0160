# ----------------------------------------------------------------------------
# pdn.tcl : power grid from M1 rails to the M9 block pins
# ----------------------------------------------------------------------------

set previous_stage floorplan
source flow/load.tcl
set stage_dir $flow_build/pdn

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and lower straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M6 and M8 both run east-west, so M7 straps join them. They lie under the
# M9 straps and take no more M7 tracks than that needs.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.056 -pitch 21.6 -offset 4.528
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 2.0   -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 2.0   -pitch 21.6 -offset 4.0

# Default via arrays above M6 break the cut spacing rules, so V6 and V8 take
# an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# SRAM grid
# ============================================================================

# The SRAM supply pins are M4 bars across the whole macro, which the core
# M5 straps cross and join.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -orient {R0 R180 MX MY} -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ============================================================================
# Checks and database
# ============================================================================

# The standard cells are not placed yet, so only the grid itself and the
# SRAM supply pins are checked here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $stage_dir/$net.grid.rpt
}

write_db $stage_dir/bromyard_lbt.odb
