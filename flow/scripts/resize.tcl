# ============================================================================
# resize.tcl : electrical repair and setup repair after global placement
# ============================================================================

set build_dir $::env(BUILD_DIR)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $build_dir/3_2_scan_stitch.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

estimate_parasitics -placement
repair_design
report_worst_slack -max

# Setup repair from placement estimates; hold waits for the clock tree
repair_timing -setup -setup_margin 0 -repair_tns 100
report_worst_slack -max
report_tns
global_connect

write_db $build_dir/3_3_resize.odb
