# ============================================================================
# detail_place.tcl : legal placement, timing report and layout picture
# ============================================================================

set build_dir $::env(BUILD_DIR)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $build_dir/3_3_resize.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_db $build_dir/3_place.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report_dir $build_dir/reports
file mkdir $report_dir

report_design_area
report_worst_slack -max > $report_dir/3_place_summary.txt
report_tns             >> $report_dir/3_place_summary.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/3_place_paths.txt

# Threshold-voltage shares of the standard cells
set counts [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
    incr cells
  }
}
set shares [open $report_dir/3_place_summary.txt a]
dict for {flavour count} $counts {
  puts $shares [format "%-4s %6d cells %5.1f%%" ${flavour}VT $count [expr {100.0 * $count / $cells}]]
}
close $shares
if {[dict get $counts SL] > 0.35 * $cells} {
  utl::error FLW 401 "SLVT cells are [dict get $counts SL] of $cells, over the 35% limit"
}

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
save_image -width 480 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/names false} \
  -display_option {{Misc/Detailed view} true} \
  $build_dir/3_place.png
