# ============================================================================
# eco.tcl : timing ECO on the routed database
# ============================================================================
# Timing is read from the routed database's extraction, and clock drivers,
# slew, setup and hold are repaired. Cells that were placed before the ECO
# stay where they are while the new and resized cells are legalized.
#
# The ECO's detailed route runs in a session of its own (eco_route.tcl).
# A detailed route started in a new session on a routed database walks the
# whole die at the full route's pace and memory (run 030), so this stage
# keeps the incremental global route's guides and removes every signal
# wire, and the router then routes the die from those guides as the
# detailed-route stage does.

# Inputs and outputs: ECO_DB and ECO_SPEF, the routed database and its
# extraction (default: the detailed-route stage's), and ECO_OUT, the stem of
# the legalized database (ECO_OUT_place.odb) and its guides (ECO_OUT.guide).
# ECO_CLOCK=0 skips the clock-driver sizing; ECO_GROUTE=full (below) routes
# every net globally after the edits.
set build_dir $::env(BUILD_DIR)
proc eco_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set eco_db   [eco_setting ECO_DB   $build_dir/5_2_route.odb]
set eco_spef [eco_setting ECO_SPEF $build_dir/5_2_route.spef]
set eco_out  [eco_setting ECO_OUT  $build_dir/5_3_eco]
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $eco_db
# A final database carries fill, which would keep the changed cells from
# their places; the detailed-route stage's has none
remove_fillers
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal M2-M7 -clock M4-M7
# The global-route stage's reserves. Without them the incremental route saw
# full layers under the routed wires and stopped with congestion (GRT-0116).
set_global_routing_layer_adjustment M2-M7 0.10
set_global_routing_layer_adjustment M2    0.55
set_global_routing_layer_adjustment M3    0.40

set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# Extraction for each corner
# extract_parasitics with both corners loaded leaves the fast corner with
# delays that sign-off's extraction does not give (run 016), and it drops
# the router's patches from the database it reads (run 023). The
# extraction is therefore made in a session of its own (extract.tcl, the
# make rule for 5_2_route.spef) and read here once for each corner.
proc read_extraction {} {
  global eco_spef
  foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $eco_spef
  }
}
read_extraction
read_sdc $::env(SDC_FILE)

proc eco_report {stage} {
  utl::report "ECO $stage: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
 hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps,\
 setup TNS [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps,\
 slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"
}
eco_report before

# Cells and nets before the ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ECO_GROUTE=full routes every net globally after the edits instead of
# the incremental global route. On revision A's final database the setup
# repair of revision B's first round stopped with GRT-0703 (no segment of
# the routing connects to the pin position) in incremental mode, with and
# without the hold-buffer moves; without it the same repair ran through.
# The detailed route lays every net anew in both cases.
set eco_groute [eco_setting ECO_GROUTE incremental]
if {$eco_groute ni {incremental full}} {
  utl::error FLW 805 "ECO_GROUTE is $eco_groute, not incremental or full"
}
if {$eco_groute eq "incremental"} {
  global_route -start_incremental
}

# ----------------------------------------------------------------------------
# Clock drivers
# ----------------------------------------------------------------------------
# First, since their arrivals move the data paths' slack
# ECO_CLOCK=0 leaves the clock tree as it is (revision B's rounds, whose
# tree is frozen).
source $::env(FLOW_SCRIPTS)/clock_eco.tcl
if {[eco_setting ECO_CLOCK 1]} {
  clock_eco
}
# The port budgets follow the mean clock arrival, which the sizing moved
read_sdc $::env(SDC_FILE)
eco_report "after the clock drivers"

# ----------------------------------------------------------------------------
# Hold buffers far from their loads
# ----------------------------------------------------------------------------
# A hold buffer is a delay cell of weak drive. Where hold repair put one at
# an input pin, in front of the port's input buffer, it drove the whole
# wire to that buffer: on run 032's routed database hold30724 (HB4xp67) sat
# by the pin of task1_data[11] and drove 64 um to input604, which read
# 0.348 ns of slew at SS against the 0.32 ns limit of the kit's Liberty, and
# repair_design left such nets alone. A hold buffer with one load that
# sees more than 90% of the limit is moved beside that load, so that the
# wire goes to the net before it.
set hold_bound 288.0
set holds_moved 0
set moved_loads {}
foreach inst [$block getInsts] {
  if {![string match HB* [[$inst getMaster] getName]]} continue
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL" || [llength [$out getBTerms]] > 0} continue
  set loads {}
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  set pin  [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
  if {[llength $pin] != 1} {
    utl::error FLW 804 "the timer does not find [[$load getInst] getName]/[[$load getMTerm] getName]"
  }
  set slew [get_property $pin slew_max]
  if {$slew <= $hold_bound} continue
  lassign [$inst getLocation] x0 y0
  lassign [[$load getInst] getLocation] x y
  utl::report [format "ECO: hold buffer %s, %.1f ps at %s, moved %.1f um beside it" \
    [$inst getName] $slew [get_full_name $pin] \
    [expr {(abs($x - $x0) + abs($y - $y0)) / double([$block getDbUnitsPerMicron])}]]
  $inst setLocation $x $y
  lappend moved_loads $pin
  incr holds_moved
}
utl::report "ECO: $holds_moved hold buffers moved beside their loads"
# The timer keeps the extraction of the moved buffers' nets, as the log's
# slews after the move show (est::estimate_parasitic_net on them changed
# nothing in a trial session). The final stage's extraction and sign-off
# judge their new wires.
foreach pin $moved_loads {
  utl::report [format "ECO: after the move, %.1f ps at %s" [get_property $pin slew_max] [get_full_name $pin]]
}

# Estimates for the nets that the repairs change
# The repairs below time a net that they change from its placement only
# where the timer holds a placement estimate under the extraction: read
# over no estimate, the extraction stayed on a changed net. On run 032 slew
# repair buffered the 47 um scan link on the output of
# u_store.g_port[2].u_port.g_slot[2].slot_data[89] (18 fF down to 2 fF),
# the timer kept the 18 fF, and the round read +31.9 ps of hold into SRAM
# u_store.g_bank[2].g_sram[1] where the final stage's extraction read
# -11.1 ps; with the estimate under the extraction a trial session read
# -8.8 ps after the same slew repair, which hold repair then sees. The
# estimate is made here, after the clock sizing and the moves above: made
# before them, it left their nets pending and repair_design stopped
# (EST-0104, inconsistent parasitics state). The extraction is then read
# again over it.
estimate_parasitics -placement
read_extraction
read_sdc $::env(SDC_FILE)
eco_report "with the estimate under the extraction"

# ----------------------------------------------------------------------------
# Slew, capacitance, setup and hold
# ----------------------------------------------------------------------------
# The flow's constraints hold test_mode at 0, and the resizer passes over
# nets with a constant on them. The reset bypass's select nets then kept
# 0.41 ns of slew at SS on run 029's routed database (sign-off judges
# slew whatever the constant), so test_mode is freed for this repair only.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
eco_report "after slew repair"

# The margins cover the change from this extraction to sign-off's, which
# read setup 3.1 ps worse on run 029 (-12.3 against -15.4 ps), and the
# routing of the cells added here. On a net that the round changes, the
# placement estimate read hold 2.3 ps better than the final stage's
# extraction on run 032 (-8.8 against -11.1 ps), hence 8 ps for hold.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold  -hold_margin  8  -max_buffer_percent 1
eco_report "after timing repair"

# ----------------------------------------------------------------------------
# Legalization of the changed cells
# ----------------------------------------------------------------------------
# Only cells that kept their master and place stay locked: a resized or
# moved cell can overlap its neighbours and must be free to move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [lindex [dict get $before $name] 1] eq [$inst getLocation]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set added   0
set resized 0
set moved   0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
  }
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
utl::report "ECO: $added cells added, $resized resized, $moved moved, $removed removed"

# ----------------------------------------------------------------------------
# Guides for the ECO's detailed route
# ----------------------------------------------------------------------------
global_connect
proc clear_signal_wires {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  utl::report "ECO: wires of $cleared nets removed for the detailed route"
}
if {$eco_groute eq "incremental"} {
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_3_eco_congestion.rpt
  write_guides $eco_out.guide
  clear_signal_wires
} else {
  clear_signal_wires
  pin_access
  global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_3_eco_congestion.rpt -verbose
  write_guides $eco_out.guide
}

write_db ${eco_out}_place.odb
