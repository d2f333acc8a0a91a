# ============================================================================
# resize.tcl : electrical repair and setup repair after global placement
# ============================================================================

set build_dir $::env(BUILD_DIR)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $build_dir/3_2_scan_stitch.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Ties
# One TIEHI drove 142 SETN pins of the reset synchronizers, with 13 ns of
# slew on the routed design (run 017), so every tie load gets its own cell.
foreach tie {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L} {
  set library [get_name [get_property [lindex [get_lib_cells [file dirname $tie]] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$tie
}

estimate_parasitics -placement
repair_design
report_worst_slack -max

# Setup repair from placement estimates; hold waits for the clock tree.
# CI places without timing (PLACE_TIMING_DRIVEN=0) and skips it, since it
# judges no slack and the repair takes about five minutes after such a
# placement.
if {![info exists ::env(PLACE_TIMING_DRIVEN)] || $::env(PLACE_TIMING_DRIVEN)} {
  repair_timing -setup -setup_margin 0 -repair_tns 100
  report_worst_slack -max
  report_tns
}
global_connect

write_db $build_dir/3_3_resize.odb
