# ============================================================================
# eco.tcl : timing ECO on the routed database
# ============================================================================
# Timing is read from extracted parasitics, repaired, and only the nets whose
# pins were added, moved or resized lose their wires before incremental
# global and detailed routing. Cells that were placed before the ECO stay
# where they are while the new and resized cells are legalized.
#
# By default the stage passes the routed database on unchanged (below);
# ECO_REROUTE=1 runs the repair and its routing.

set build_dir $::env(BUILD_DIR)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $build_dir/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal M2-M7 -clock M4-M7
# The global-route stage's reserves. Without them the incremental route saw
# full layers under the routed wires and stopped with congestion (GRT-0116).
set_global_routing_layer_adjustment M2-M7 0.10
set_global_routing_layer_adjustment M2    0.55
set_global_routing_layer_adjustment M3    0.40

# Pass-through by default
# The router's ECO pass walks the whole die however few nets lost their
# wires. In run 023 the repair (clock buffer sizing, 441 slew buffers,
# setup and 27 hold buffers, 3,049 nets to route again) took 25 minutes,
# but the detailed route in the same session held 46 GB before its first
# pass and reported 2,260,647 violations at 60% of it, and was stopped:
# the extraction in that session had dropped the router's patches (below).
# The extraction now has a session of its own, but no ECO has been routed
# with that change yet. A flavour-swap ECO (run 019) lost the wires of the
# swapped cells' nets (73 nets open in sign-off's LVS). Until an ECO's
# routing has been seen to end clean at this size, the stage passes the
# routed database on unchanged unless ECO_REROUTE=1, and the final stage's
# extracted timing and sign-off report the misses.
if {![info exists ::env(ECO_REROUTE)] || $::env(ECO_REROUTE) ne "1"} {
  utl::report "ECO: ECO_REROUTE is not 1, so the routed database passes on unchanged"
  write_db $build_dir/5_3_eco.odb
  exit
}

set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules

# Extraction for each corner
# extract_parasitics with both corners loaded leaves the fast corner with
# delays that sign-off's extraction does not give: on the routed database
# of run 016 it read hold -46.8 ps on 2,498 endpoints and setup +136.5 ps,
# where the same extraction written out and read back for each corner read
# hold -20.7 ps on 99 endpoints (sign-off's figure at FF) and setup
# -15.2 ps. The first ECO repaired the phantom misses for over 40 minutes.
#
# It also drops the router's patches from the database in the session
# (155,503 on run 019's routed database, run 023), and the ECO's detailed
# route then counted 2,260,647 violations at 60% of its first pass. The
# extraction before the repair is therefore made in a session of its own
# (extract.tcl, the make rule for 5_2_route.spef), and the one after the
# routing only once the database is written.
proc read_for_corners {spef} {
  foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $spef
  }
}
proc extract_for_corners {spef} {
  global rules
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_for_corners $spef
}

read_for_corners $build_dir/5_2_route.spef
read_sdc $::env(SDC_FILE)
report_worst_slack -max
report_worst_slack -min
report_tns

# Cells and nets before the ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

global_route -start_incremental

# Clock buffers first, since their arrivals move the data paths' slack
source $::env(FLOW_SCRIPTS)/clock_eco.tcl
clock_eco

# Buffer ECO
# The slew margin is for the routing of the repair's own cells: run 019's
# routed database had 578 pins over the slow corner's 320 ps, most of them
# within 10% of it. The margins on setup and hold cover the change from
# the extraction read here to sign-off's, which came within about 5 ps of
# each other on run 020.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold  -hold_margin  3  -max_buffer_percent 2

# presetn's removal check in shift mode
# In test mode presetn clears the APB reset synchronizer's two flops
# directly, and the shift mode times its release against pclk: run 019
# missed removal there by 17.8 ps at the slow corner (15.8 ps at the fast
# one), since the port buffer drives the flops' RESETN pins with 34 ps of
# delay while pclk arrives there 20 ps after its mean. The flow's
# constraints hold test_mode at 0 and cut hold from the reset ports, so
# hold repair never sees the check. A delay cell in front of the two
# RESETN pins gives it the time; in the functional mode the same wire is
# an asynchronous assertion bounded by one core period.
set presetn_loads [get_pins -of_objects [get_cells u_pclk_reset.stage*] -filter "name == RESETN"]
if {[llength $presetn_loads] != 2} {
  utl::error FLW 810 "expected the two RESETN pins of u_pclk_reset, found [llength $presetn_loads]"
}
insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $presetn_loads \
  -buffer_name eco_presetn_delay -net_name eco_presetn_delayed

# The clock ECO's stand-in wire delays served the repairs above; the
# routed wires' extraction replaces them below.
sta::remove_delay_slew_annotations

foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] &&
      ![[$inst getMaster] isFiller] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    $inst setPlacementStatus PLACED
  }
}

# Wires of the changed nets
proc add_signal_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set ::touched [$net getName] $net
    }
  }
}

set ::touched [dict create]
set changed {}
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  lappend changed $inst
  add_signal_nets $inst
}
set changed_insts [llength $changed]

# A new or resized cell can take the access points of its neighbours' pins,
# and the router then stops on an untouched net (DRT-1231). The nets of
# every cell within a micron along the same row are routed again too.
set reach [expr {[$block micronsToDbu 1.0]}]
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry x_min x_max other
    if {$other ne $inst && $x_max >= [$box xMin] - $reach && $x_min <= [$box xMax] + $reach} {
      add_signal_nets $other
      incr neighbours
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
    dict set ::touched $name $net
  }
}
set rerouted 0
dict for {name net} $::touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::report "ECO: $changed_insts cells added, moved or resized, $neighbours neighbours, $rerouted nets to route again"
global_connect
# Congestion left here is the detailed router's to clear, as in the
# global-route stage; the router's own report is what counts.
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_3_eco_congestion.rpt

detailed_route \
  -output_drc           $report_dir/5_3_eco_drc.rpt \
  -droute_end_iter      64 \
  -or_seed              1 \
  -verbose              1

# The database first: the extraction below drops the router's patches
write_db $build_dir/5_3_eco.odb

extract_for_corners $build_dir/5_3_eco.spef
read_sdc $::env(SDC_FILE)
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/5_3_eco_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/5_3_eco_hold.txt
