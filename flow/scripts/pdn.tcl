# ============================================================================
# pdn.tcl : power grid from the M1 rails to the M9 supply pins
# ============================================================================

set build_dir $::env(BUILD_DIR)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $build_dir/2_3_tapcell.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M9 straps are the block's supply pins. The straps over the central bank
# pair leave nearly nine tenths of its M5 and M7 tracks to the return bus.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.80 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 21.60 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 21.60 -offset 2.000

# Default via arrays break the deck on V6 (cut spacing) and V8 (GDS wires)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The macros' rails run on M4. M5 straps of their own cross them clear of the
# pin edge, and join the core M6 straps above.
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe  -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

write_db $build_dir/2_floorplan.odb
