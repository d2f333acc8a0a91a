# ============================================================================
# shift_repair.tcl : hold and removal repair in scan shift mode
# ============================================================================
# The shift mode holds test_mode at 1, which joins presetn and rst_n to the
# reset pins of their domains' flops past the synchronizers. Only that mode
# shows the removal checks there (run 024: -17.8 ps at SS from presetn), and
# OpenSTA takes one mode a session, so the shift constraints get a session
# of their own between the tree and global routing.

set build_dir $::env(BUILD_DIR)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $build_dir/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
unset_dont_use $hold_cells

estimate_parasitics -placement
read_sdc $::env(SHIFT_SDC)
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1

# The tree stage has already held every shift path of the flow's
# constraints to 15 ps, so a margin above that would buffer thousands of
# scan paths again (run 029: 4,186 endpoints within 25 ps); 10 ps leaves
# only the paths that this mode alone has.
repair_timing -hold -hold_margin 10 -max_buffer_percent 1
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $build_dir/4_cts.odb
