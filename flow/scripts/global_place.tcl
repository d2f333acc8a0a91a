# ============================================================================
# global_place.tcl : port buffers and global placement
# ============================================================================

set build_dir $::env(BUILD_DIR)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $build_dir/3_0_scan_swap.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Port buffers
# Inputs held by case analysis are skipped by buffer_ports, so their
# buffers go in by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
foreach port {scan_en test_mode} {
  set loads [get_pins -quiet -of_objects [get_nets $port] -filter "direction == input"]
  if {[llength $loads] > 0} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets $port] -load_pins $loads \
      -buffer_name ${port}_input -net_name ${port}_buffered
  }
}

# Standard cells fill about a quarter of the free core, so the target
# density packs each unit's logic together and leaves the rest for routing.
# The timing-driven mode takes most of the stage's time. CI judges no
# slack, so it places without that mode (PLACE_TIMING_DRIVEN=0).
set placement_mode {-timing_driven}
if {[info exists ::env(PLACE_TIMING_DRIVEN)] && !$::env(PLACE_TIMING_DRIVEN)} {
  set placement_mode {}
}
global_placement {*}$placement_mode \
  -density                    0.55 \
  -pad_left                   1 \
  -pad_right                  1

global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/3_1_global_place.odb
