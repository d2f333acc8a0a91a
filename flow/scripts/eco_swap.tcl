# ============================================================================
# eco_swap.tcl : timing ECO by threshold flavour on a routed database
# ============================================================================
# A round that changes no wire. The routed database's extraction (read for
# each corner) is repaired by swapping cells between the threshold flavours
# of the same cell (R, L, SL), whose layout and pins are the same: clock
# skew by the SLVT flavour of the clock drivers of late registers, setup by
# the resizer's threshold move alone, hold by the slower flavour of a cell
# on the missing path that has setup slack to give. No cell is added,
# moved or sized, so no net changes its pins and no net needs routing
# again. The detailed router has no incremental mode, in a new session
# (run 030) or in the session of its own route (a probe on a small ASAP7
# block: the second detailed_route ran pin access, track assignment and
# every pass again, in as long as the first), so a round that changes pins
# costs a full detailed route; this one costs none.
#
# The resizer drops the wires of the nets of every cell that it resizes, a
# threshold swap too (run 030), so this session writes no database: it
# lists the swaps (instance, cell before, cell after) in ECO_OUT_swaps.txt,
# and final_swaps.tcl applies them to the routed database in a session of
# its own and writes ECO_OUT.odb with every wire intact.
#
# Inputs: ECO_DB and ECO_SPEF (default: the detailed-route stage's
# database and extraction), ECO_OUT (default build/.../5_3_eco).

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
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
# The resizer's first threshold swap went to a global-router callback that
# had no routing loaded, and the session stopped (signal 11 in
# grt::GlobalRouter::addDirtyNet, on run 033's first routed database, with
# and without a placement estimate under the extraction). The incremental
# global route is therefore opened, as in the ECO stage, and never closed:
# no net is routed again.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $eco_spef
}
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

proc swap_report {stage} {
  utl::report "ECO swaps $stage: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
 hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps,\
 setup TNS [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps,\
 hold TNS [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]] ps,\
 slew misses [sta::max_slew_violation_count]"
}
swap_report before

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# The flavour suffix of an ASAP7 cell, and its cell in another flavour
proc flavour_of {cell} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} {
    return $flavour
  }
  return ""
}
proc in_flavour {cell flavour} {
  regsub {_ASAP7_75t_(R|L|SL)$} $cell "_ASAP7_75t_$flavour" other
  return $other
}
# Registers, latches, clock gates and macros start and end paths; their
# flavour stays (the flops keep RVT, libraries.tcl)
proc is_boundary_cell {cell} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|fake)} $cell]
}

# ----------------------------------------------------------------------------
# Clock skew: faster flavours up the clock paths of late registers
# ----------------------------------------------------------------------------
# Sign-off holds every register on a port path within 5% of the period of
# its clock's mean arrival, at each corner, and its slow corner binds. The
# routed wires stay, so for each register that arrives later than the mean
# by more than the limit less ECO_SWAP_SKEW_GUARD ps, the first cell up its
# clock path that is not yet in SLVT goes to SLVT, and the arrivals are read
# again. The first round takes the registers' own drivers (an ICG copy of 2
# registers read 11.1 ps earlier in a run 041 probe). Later rounds reach the
# buffers of the gates' tree, whose leaf nets reached the ICG copies 30 ps
# after the register mean on run 044's route. The arrivals are this
# session's, at the slow corner, with every register of the clock in the
# mean (sign-off counts only those on port paths), and read a few ps more
# than sign-off's spread (run 041: 64.2 against 59.4 ps).
# ECO_SWAP_SKEW_PERIODS gives a shorter period for a clock whose tree
# another revision keeps, so that its rounds find nothing left to swap.
set skew_guard   [eco_setting ECO_SWAP_SKEW_GUARD 10]
set skew_periods [eco_setting ECO_SWAP_SKEW_PERIODS ""]
proc clock_arrivals {clock} {
  # Arrivals read by vertex are not brought up to date by themselves after
  # a swap
  sta::find_timing_cmd 0
  set rows {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    lappend rows [list $pin [expr {[$path arrival] * 1e12}]]
  }
  return $rows
}
proc skew_spread {rows} {
  set sum 0.0
  set latest ""
  foreach row $rows {
    set sum [expr {$sum + [lindex $row 1]}]
    if {$latest eq "" || [lindex $row 1] > $latest} {
      set latest [lindex $row 1]
    }
  }
  set mean [expr {$sum / [llength $rows]}]
  return [list $mean [expr {$latest - $mean}]]
}
proc clock_input {inst} {
  set inputs [get_pins -quiet -of_objects $inst -filter "direction==input"]
  foreach pin $inputs {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      return $pin
    }
  }
  if {[llength $inputs] == 1} {
    return $inputs
  }
  return ""
}
# Returns the first cell driving the clock pin's path that is not in SLVT,
# or "" when every cell up to the port is
proc first_slow_cell {pin} {
  set net [get_nets -of_objects $pin]
  set level 0
  while {$net ne "" && $level < 32} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 0} {
      return ""
    }
    if {[llength $driver] != 1} {
      utl::error FLW 814 "the clock net [get_full_name $net] has no single driver"
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set flavour [flavour_of $master]
    if {$flavour eq ""} {
      return ""
    }
    if {$flavour ne "SL"} {
      return [[sta::sta_to_db_inst $cell] getName]
    }
    set input [clock_input $cell]
    if {$input eq ""} {
      return ""
    }
    set net [get_nets -quiet -of_objects $input]
    incr level
  }
  return ""
}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  if {[dict exists $skew_periods $clock_name]} {
    set period [expr {min($period, [dict get $skew_periods $clock_name])}]
  }
  set limit [expr {0.05 * $period}]
  set total 0
  for {set round 1} {$round <= 12} {incr round} {
    set rows [clock_arrivals $clock_name]
    if {[llength $rows] == 0} {
      utl::error FLW 813 "no register of clock $clock_name has a clock arrival"
    }
    lassign [skew_spread $rows] mean spread
    set bound [expr {$mean + $limit - $skew_guard}]
    set cells [dict create]
    set late 0
    foreach row $rows {
      lassign $row pin arrival
      if {$arrival <= $bound} continue
      incr late
      set name [first_slow_cell $pin]
      if {$name ne ""} {
        dict set cells $name 1
      }
    }
    utl::report [format "Clock %s round %d: %d registers, mean %.1f ps, latest %+.1f ps, limit %.1f ps;\
 %d registers later than %+.1f ps, %d cells to swap" $clock_name $round [llength $rows] $mean $spread \
      $limit $late [expr {$limit - $skew_guard}] [dict size $cells]]
    if {[dict size $cells] == 0} break
    foreach name [dict keys $cells] {
      set inst [$block findInst $name]
      set cell [[$inst getMaster] getName]
      set to [in_flavour $cell SL]
      set master [[ord::get_db] findMaster $to]
      if {$master eq "NULL"} {
        utl::error FLW 815 "no cell $to for the clock cell $name"
      }
      $inst swapMaster $master
      utl::report "Clock $clock_name: $name $cell to $to"
      incr total
    }
  }
  if {$round > 12} {
    utl::warn FLW 816 "clock $clock_name still has cells to swap after 12 rounds"
  }
  utl::report "Clock $clock_name: $total cells swapped"
}
swap_report "after clock swaps"

# ----------------------------------------------------------------------------
# Setup: faster flavours, by the resizer
# ----------------------------------------------------------------------------
# Every move but the threshold swap is left out: a pin swap changes which
# net meets which pin, and sizing, buffering, cloning and removal change
# the layout.
# The hold buffers stay as they are: on revision A's final database at
# 1136 ps the resizer took HB4xp67_ASAP7_75t_R to BUFx4_ASAP7_75t_SL as its
# faster threshold twin, another cell, which the check at the end stopped.
set setup_margin [eco_setting ECO_SWAP_SETUP_MARGIN 10]
set hold_buffers [get_cells -quiet -filter "ref_name =~ HB*"]
set_dont_touch $hold_buffers
repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering \
  -skip_buffer_removal -skip_last_gasp
unset_dont_touch $hold_buffers
swap_report "after setup"

# ----------------------------------------------------------------------------
# Hold: slower flavours where setup has slack to give
# ----------------------------------------------------------------------------
# For each endpoint under the hold margin, the cells of its worst hold path
# between the start and end registers (or ports) are read, and the one
# with the most setup slack at its output, above ECO_SWAP_SETUP_KEEP ps,
# goes one flavour slower (SL to L, L to R). Passes repeat until no
# endpoint is under the margin or no cell is left to swap.
set hold_margin [eco_setting ECO_SWAP_HOLD_MARGIN 4]
set setup_keep  [eco_setting ECO_SWAP_SETUP_KEEP 40]
set slower {SL L L R}
for {set pass 1} {$pass <= 8} {incr pass} {
  set rows {}
  foreach end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                 -slack_max [expr {$hold_margin * 1e-12}] -sort_by_slack] {
    set names {}
    foreach pin [[$end path] pins] {
      lappend names [get_full_name $pin]
    }
    lappend rows [list [get_full_name [$end pin]] [expr {[$end slack] * 1e12}] $names]
  }
  if {[llength $rows] == 0} {
    utl::report "Hold swaps pass $pass: no endpoint under [format %.1f $hold_margin] ps"
    break
  }
  set chosen [dict create]
  set stuck 0
  foreach row $rows {
    lassign $row end_name slack names
    set end_inst [get_name [get_cells -of_objects [get_pins $end_name]]]
    set best ""
    set best_slack $setup_keep
    # The path's pins run from its end to its start
    foreach name [lrange $names 1 end] {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} break
      set cell [get_cells -of_objects $pin]
      set ref  [get_property $cell ref_name]
      if {[is_boundary_cell $ref]} break
      if {[get_property $pin direction] ne "output"} continue
      set flavour [flavour_of $ref]
      if {$flavour eq "" || $flavour eq "R"} continue
      set setup [get_property $pin slack_max]
      if {$setup > $best_slack} {
        # The database's name, whose brackets are escaped
        set best [[sta::sta_to_db_inst $cell] getName]
        set best_slack $setup
      }
    }
    if {$best eq ""} {
      incr stuck
      if {$pass == 1 || $stuck <= 5} {
        utl::report [format "Hold swaps pass %d: %s at %.1f ps has no cell to slow" $pass $end_name $slack]
      }
      continue
    }
    dict set chosen $best 1
  }
  set changed 0
  foreach name [dict keys $chosen] {
    set inst [$block findInst $name]
    set cell [[$inst getMaster] getName]
    set to   [in_flavour $cell [dict get $slower [flavour_of $cell]]]
    set master [[ord::get_db] findMaster $to]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    incr changed
  }
  utl::report "Hold swaps pass $pass: [llength $rows] endpoints under the margin, $stuck without a cell to slow, $changed swapped"
  if {$changed == 0} break
}
swap_report "after hold"

# ----------------------------------------------------------------------------
# The list of swaps
# ----------------------------------------------------------------------------
set swaps {}
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
if {$added != 0} {
  utl::error FLW 811 "the threshold round changed the instance count by $added"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set from [dict get $before $name]
  set to   [[$inst getMaster] getName]
  if {$from eq $to} continue
  if {[flavour_of $from] eq "" || [in_flavour $from [flavour_of $to]] ne $to} {
    utl::error FLW 812 "$name went from $from to $to, which is no threshold swap"
  }
  lappend swaps [list $name $from $to]
}
set stream [open ${eco_out}_swaps.txt w]
foreach swap $swaps {
  puts $stream $swap
}
close $stream
utl::report "ECO swaps: [llength $swaps] threshold swaps listed in [file tail $eco_out]_swaps.txt"
report_worst_slack -max
report_worst_slack -min
