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
set start [clock seconds]

# Routing resources
# Overflow came only on the horizontal M4 and M6, at the SRAM pin edges and
# over the macro columns, while they were a third used. The upper layers
# keep a tenth in reserve, M2 and M3 more for pin access. Of the 35,539
# violations after the detailed router's first pass in run 019, 57% lay on
# M2 (13,200 of them end-of-line keep-outs) and 19% on M3, while M7 carried
# 6% of its capacity, so M2 and M3 give up more of their tracks.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.10
set_global_routing_layer_adjustment M2    0.55
set_global_routing_layer_adjustment M3    0.40

# Wire-length repair, before the first route
# ----------------------------------------------------------------------------
# In run 035 two tex_out wires of about 150 um between BUFx2 repair buffers
# read 225 and 248 ps of slew on this stage's estimates and 325 and 321 ps
# in sign-off's extraction at SS (+44% and +29%, past the 30% slew margin
# of the repair rounds below). The error grows with the wire's resistance
# times its capacitance, so with the length squared; every wire is
# therefore bounded to max_wire_length (100 um), which leaves such a wire
# under half of that RC product. The bound is applied here, on placement
# estimates: in the rounds, on global-route parasitics, each buffer that
# the length repair inserted set off an incremental global route of the
# whole design (FastRouteCore::getOverflow2Dmaze under
# Resizer::resizeToTargetSlew), and the first repair had not reported its
# first tenth of the nets after 30 minutes (run 036's first attempt).
set max_wire_length 100
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 30 -cap_margin 20 -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports test_mode]
detailed_placement
estimate_parasitics -placement
utl::report "Wire-length repair done after [expr {[clock seconds] - $start}] s"

pin_access
global_route \
  -congestion_iterations  50 \
  -congestion_report_file $report_dir/5_1_congestion.rpt \
  -verbose

# The kit's technology LEF carries no antenna rules and its library no
# diode, so check_antennas has nothing to judge. Sign-off checks antennas on
# the final layout.
check_placement -verbose
utl::report "Global route done after [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# Each round repairs on global-route parasitics, legalizes and routes the
# changed nets again, then reads the stage's own estimates once more. In
# run 019 a single repair ahead of the incremental route left one hold buffer
# that legalization had moved driving 28 fF, which cost 176 ps of setup at
# sign-off. The rounds stop once the estimates show every slew and
# capacitance within 90% of its limit, setup at least +20 ps at SS and no
# hold miss at SS or FF, with and without the ports' hold margin below.
# Fanout is left to repair_design, since OpenSTA's
# fanout checks crashed this stage (signal 11 in CheckFanouts, run 029).
# The flow's constraints leave scan_en free, so the shift paths are held
# here at the functional clock; the shift mode's own removal checks are
# repaired after the tree, in a session of its own.
#
# The constraints are read again once parasitics exist, because the port
# budgets are measured from the mean clock arrival at that moment.
#
# The database that this stage hands on is routed once and then only
# changes threshold flavours (the ECO stage, eco_swap.tcl), so what the
# detailed route moves must be left as margin here. On run 033's first
# route, read with its extraction (run 034's trial), three classes moved
# against this stage's estimates:
#   - hold from input ports: every hold path under +8.3 ps at FF began at
#     a port, and scan_in[1] to a FIFO flop's scan input went from +15 ps
#     here to -1.7 ps. Such a path shares no clock path with its launch:
#     its budget is taken from the mean clock arrival, and the detailed
#     route moved the capture register's clock to 30.4 ps after the mean.
#     The hold repair therefore sees the ports' minimum input delays
#     port_hold_extra earlier than the constraints give.
#   - slew: 44 drivers (BUFx2 repair buffers on wires of about 150 um)
#     went from under this stage's 256 ps bound to over 304 ps, the worst
#     to 321.5 ps against the kit's 320 ps limit. The slew margin is
#     30% of the limit (224 ps); the longest wires, whose error that
#     margin did not cover in run 035, are bounded before the first route
#     (above).
#   - removal from the reset ports: the functional constraints set hold
#     from rst_n and presetn false, so only the shift-mode repair after
#     the tree (margin 10 ps on placement estimates, +12.0 ps there in run
#     035) judged u_clk_reset.stage1/RESETN, and sign-off read -14.5 ps at
#     FF after the route (26.5 ps moved; the capture leaf came 64.7 ps
#     after the reference register). The hold repair here times those
#     ports' hold too, with their minimum input delays reset_hold_extra
#     earlier than the constraints give.
#   - clock-pin slew: a BUFx8 leaf driving 30 registers read 73.5 ps at SS
#     (61.4 ps at TT, over sign-off's 60 ps). The clock drivers are sized
#     here (clock_eco.tcl) before any repair, to a bound of 58 ps at SS
#     rather than the 64 ps used on extracted wires.
set port_hold_extra  12.0
set reset_hold_extra 25.0
proc port_hold_pessimism {} {
  foreach name {task_inputs launch_inputs l2_inputs scan_core_inputs outside outside_apb apb_inputs} {
    if {![info exists ::$name]} {
      utl::error FLW 501 "the constraints define no $name, which the hold margin on ports needs"
    }
  }
  set extra [expr {-$::port_hold_extra}]
  foreach ports [list $::task_inputs $::launch_inputs $::l2_inputs [get_ports tex_in[*]] $::scan_core_inputs] {
    set_input_delay {*}$::outside -min $extra $ports
  }
  foreach ports [list $::apb_inputs [get_ports {scan_in[23]}]] {
    set_input_delay {*}$::outside_apb -min $extra $ports
  }
  # OpenSTA has no reset_path; unset_path_exceptions lifts the reset
  # ports' hold false path until read_sdc sets it again.
  unset_path_exceptions -hold -from [get_ports {rst_n presetn}]
  set reset_extra [expr {-$::reset_hold_extra}]
  set_input_delay {*}$::outside     -min $reset_extra [get_ports rst_n]
  set_input_delay {*}$::outside_apb -min $reset_extra [get_ports presetn]
}
proc stage_figures {} {
  return [dict create \
    setup      [expr {[sta::worst_slack_cmd max] * 1e12}] \
    hold       [expr {[sta::worst_slack_cmd min] * 1e12}] \
    slew       [sta::max_slew_violation_count] \
    cap        [sta::max_capacitance_violation_count] \
    slew_ratio [sta::max_slew_check_slack_limit] \
    cap_ratio  [sta::max_capacitance_check_slack_limit]]
}

estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
utl::report "Before repair: [stage_figures]"

# The sizing replaces cells outside the resizer, so the global route is
# opened for it and the changed nets are routed again. The estimator keeps
# those nets on its list of invalid parasitics, which only the placement
# estimate empties; with it still full the repair stops with EST-0104
# (inconsistent parasitics state; run 035's first two attempts, and a
# probe on the platform's gcd that stopped the same way without the
# placement estimate and repaired with it). The global-route estimate then
# replaces the placement one for every net.
source $::env(FLOW_SCRIPTS)/clock_eco.tcl
set clock_eco_slew 58.0
global_route -start_incremental
clock_eco
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_clock.rpt
estimate_parasitics -placement
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
utl::report "After the clock drivers: [stage_figures]"

# The flow's constraints hold test_mode at 0, and the resizer passes over
# nets with a constant on them: in run 029 the reset bypass's select nets
# reached sign-off with 0.41 ns of slew at SS (sign-off judges slew
# whatever the constant). test_mode is freed for the electrical repair only.
for {set round 1} {$round <= 3} {incr round} {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 30 -cap_margin 20
  set_case_analysis 0 [get_ports test_mode]
  repair_timing -setup -setup_margin 20 -repair_tns 100
  port_hold_pessimism
  utl::report "Round $round with the hold margin on ports: [stage_figures]"
  repair_timing -hold  -hold_margin  15 -max_buffer_percent 10
  read_sdc $::env(SDC_FILE)

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt

  estimate_parasitics -global_routing
  read_sdc $::env(SDC_FILE)
  set figures [stage_figures]
  utl::report "Round $round after [expr {[clock seconds] - $start}] s: $figures"
  port_hold_pessimism
  set port_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  read_sdc $::env(SDC_FILE)
  utl::report "Round $round: hold [format %.1f $port_hold] ps with the ports' margin"
  if {[dict get $figures setup] >= 20.0 && [dict get $figures hold] >= 0.0 && $port_hold >= 0.0 &&
      [dict get $figures slew] == 0 && [dict get $figures cap] == 0 &&
      [dict get $figures slew_ratio] >= 0.1 && [dict get $figures cap_ratio] >= 0.1} {
    break
  }
}

write_guides $build_dir/5_1_route.guide
write_db $build_dir/5_1_grt.odb

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/5_1_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/5_1_hold.txt
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_1_electrical.txt
