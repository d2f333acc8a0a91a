# ============================================================================
# global_route.tcl : global routing and repair on its estimates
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
unset_dont_use $hold_cells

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

# The kit's technology LEF carries no antenna rules and its library no
# diode, so check_antennas has nothing to judge. Sign-off checks antennas on
# the final layout.
check_placement -verbose

# Repair on global-route parasitics
# Long routes left slews of several nanoseconds on a few nets (the reset
# synchronizers among them), which placement estimates had missed. The
# constraints are read again once parasitics exist, because the port
# budgets are measured from the mean clock arrival at that moment: read
# before, the clock wires count for nothing and the mean comes out 60 ps or
# more early.
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin 0  -repair_tns 100
repair_timing -hold  -hold_margin  10 -max_buffer_percent 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt
write_guides $build_dir/5_1_route.guide
write_db $build_dir/5_1_grt.odb

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/5_1_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/5_1_hold.txt
