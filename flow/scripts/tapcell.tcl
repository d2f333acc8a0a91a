# ============================================================================
# tapcell.tcl : row cuts around macros, well taps and end caps
# ============================================================================

set build_dir $::env(BUILD_DIR)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $build_dir/2_2_macros.odb

# Rows stop at each macro's halo. A row piece shorter than the narrowest
# channel would hold a lone tap and a few cells, so it is dropped. The kit
# allows 30 um from a cell to a tap along both wells, and taps alternate
# between rows, so each well sees one every 25 um.
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   2.0 \
  -halo_width_y   2.0 \
  -row_min_width  14.0

write_db $build_dir/2_3_tapcell.odb
