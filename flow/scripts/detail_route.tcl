# ============================================================================
# detail_route.tcl : detailed routing of the globally routed design
# ============================================================================

set build_dir $::env(BUILD_DIR)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $build_dir/5_1_grt.odb
read_guides $build_dir/5_1_route.guide
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set report_dir $build_dir/reports
file mkdir $report_dir

# A report after every pass gives the places of the first pass's
# violations, which set the time of the passes after it
set_routing_layers -signal M2-M7 -clock M4-M7
set route_args [list \
  -output_drc           $report_dir/5_2_route_drc.rpt \
  -droute_end_iter      64 \
  -or_seed              1 \
  -drc_report_iter_step 1 \
  -verbose              1]
detailed_route {*}$route_args

# The kit has no antenna rules in its technology LEF, so this reports only
# what sign-off will judge again on the final layout.
check_antennas -report_file $report_dir/5_2_antennas.txt

report_design_area
write_db $build_dir/5_2_route.odb
