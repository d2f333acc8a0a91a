# ============================================================================
# global_route.tcl : global routing and its timing estimate
# ============================================================================

set build_dir $::env(BUILD_DIR)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

set report_dir $build_dir/reports
file mkdir $report_dir

# Routing resources
# Overflow came only on the horizontal M4 and M6, at the SRAM pin edges and
# over the macro columns, while they were a third used. The upper layers
# keep a tenth in reserve, M2 and M3 more for pin access.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.10
set_global_routing_layer_adjustment M2    0.40
set_global_routing_layer_adjustment M3    0.25

pin_access
global_route \
  -congestion_iterations  50 \
  -congestion_report_file $report_dir/5_1_congestion.rpt \
  -verbose
write_guides $build_dir/5_1_route.guide
write_db $build_dir/5_1_grt.odb

# The kit's technology LEF carries no antenna rules and its library no
# diode, so check_antennas has nothing to judge. Sign-off checks antennas on
# the final layout.
check_placement -verbose

# Timing on global-route parasitics
# Repair here re-routes the nets around every buffer it inserts, which took
# over 20 minutes without finishing at this size. The tree step left setup
# and hold met on placement parasitics, and the ECO stage repairs what the
# routed and extracted design still misses.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/5_1_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/5_1_hold.txt
