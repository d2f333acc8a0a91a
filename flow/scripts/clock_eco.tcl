# ============================================================================
# clock_eco.tcl : clock driver sizing ahead of the detailed route
# ============================================================================
# Sourced by the global-route stage (global_route.tcl) on its estimates,
# ahead of its repairs, with a tighter slew bound; until run 035 by the ECO
# stage on the routed database's extraction. On run 029's routed database the tree stage's gate copies set the clock misses
# at sign-off: nine copies sized down to ICGx1 drove their 16 registers
# with 333 ps of slew at SS, and the copies that took a slot's outlying
# registers (up to 100 um across) clocked them up to 490 ps, against a
# mean of 363 ps for all clk registers.
#
# Each round times the clk registers' clock pins at the slow corner, finds
# the gate copy that drives each gated register's clock and its latest and
# earliest register and worst slew, and sizes the copy one step along the
# ladder: up when its registers are late or its slew is over the bound,
# down when they are early and its slew leaves room. A copy sized up for
# slew is never sized down again, so that the rounds do not swing.
#
# Gate copies are sized both ways. ICGx1 to ICGx5 share one clock-pin
# capacitance (2.13 fF), so a copy's size does not move its parent's
# other sinks. The free tree's leaf buffers are sized up for slew only:
# on run 032's routed database one BUFx8 leaf drove 30 registers over a
# box of 28 x 14 um and gave six of them 73.5 ps at SS and 61.4 ps at TT,
# over sign-off's 60 ps. A first version also sized the tree's buffers and went on
# to ICGx6p67DC and ICGx8DC (5.75 fF clock pin): on run 029 its 16 rounds
# sized 598 cells, left 51 drivers late and 22 over the slew bound, and
# took hold from -1.2 to -38.0 ps, and was dropped.
#
# Sign-off's limits are 5% of the period (58.8 ps) from the mean at every
# corner and 60 ps of clock-pin slew at TT. The typical corner is not
# loaded in the flow; on run 019 the typical slew was 0.76 to 0.80 of the
# slow one, so the slew bound below, at the slow corner, stands for about
# 50 ps at the typical one.

set clock_eco_window 42.0
set clock_eco_slew   64.0
set clock_eco_rounds 8
set clock_eco_ladders [list \
  {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
   ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L} \
  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}]

# Late arrival of the rising clock edge at a pin, ps
proc clock_eco_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path   [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    utl::error FLW 801 "no clock arrives at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc clock_eco_driver {db_net} {
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clock_eco_ladder {inst} {
  set master [[$inst getMaster] getName]
  foreach ladder $::clock_eco_ladders {
    if {[lsearch -exact $ladder $master] >= 0} {
      return $ladder
    }
  }
  return {}
}

# Sizes a cell one step up (+1) or down (-1); returns 1 if it changed
proc clock_eco_step {inst direction} {
  set ladder [clock_eco_ladder $inst]
  set index  [lsearch -exact $ladder [[$inst getMaster] getName]]
  if {$index < 0} {
    return 0
  }
  set next [expr {$index + $direction}]
  if {$next < 0 || $next >= [llength $ladder]} {
    return 0
  }
  replace_cell [$inst getName] [lindex $ladder $next]
  return 1
}

proc clock_eco_state {pins} {
  set sum 0.0
  set low 1e9
  set high -1e9
  set worst 0.0
  foreach pin $pins {
    set arrival [clock_eco_arrival $pin]
    set sum   [expr {$sum + $arrival}]
    set low   [expr {min($low, $arrival)}]
    set high  [expr {max($high, $arrival)}]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return [list [expr {$sum / [llength $pins]}] $low $high $worst]
}

proc clock_eco {} {
  global clock_eco_window clock_eco_slew clock_eco_rounds

  # The clk registers' clock pins, macros aside
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock"] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fake* $ref] || [string match ICG* $ref]} continue
    lappend pins $pin
  }
  if {[llength $pins] == 0} {
    utl::error FLW 802 "no clk register clock pins were found"
  }
  sta::find_timing_cmd 0
  lassign [clock_eco_state $pins] mean low high worst
  utl::report [format "Clock ECO: before, clk registers %.1f to %.1f ps, mean %.1f, worst slew %.1f ps" \
                 $low $high $mean $worst]

  set changed [dict create]
  set no_down [dict create]
  for {set round 1} {$round <= $clock_eco_rounds} {incr round} {
    # Arrivals are not brought up to date by the queries below by
    # themselves after a cell is replaced
    sta::find_timing_cmd 0
    set sum 0.0
    set drivers [dict create]
    foreach pin $pins {
      set arrival [clock_eco_arrival $pin]
      set sum [expr {$sum + $arrival}]
      set driver [clock_eco_driver [[sta::sta_to_db_pin $pin] getNet]]
      if {$driver eq "NULL"} continue
      set slew [get_property $pin slew_max]
      set name [$driver getName]
      if {![dict exists $drivers $name]} {
        dict set drivers $name [list $driver $arrival $arrival $slew]
      } else {
        lassign [dict get $drivers $name] inst low high worst
        dict set drivers $name [list $driver [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] \
                                  [expr {max($worst, $slew)}]]
      }
    }
    set mean [expr {$sum / [llength $pins]}]
    set late 0
    set early 0
    set slewed 0
    set sized  0
    dict for {name entry} $drivers {
      lassign $entry driver low high worst
      set over_late  [expr {$high > $mean + $clock_eco_window}]
      set over_slew  [expr {$worst > $clock_eco_slew}]
      set over_early [expr {$low < $mean - $clock_eco_window}]
      if {![string match ICG* [[$driver getMaster] getName]]} {
        if {$over_slew} {
          incr slewed
          if {[clock_eco_step $driver 1]} {
            dict set changed $name 1
            incr sized
          }
        }
        continue
      }
      if {$over_late || $over_slew} {
        incr late   $over_late
        incr slewed $over_slew
        if {$over_slew} {
          dict set no_down $name 1
        }
        if {[clock_eco_step $driver 1]} {
          dict set changed $name 1
          incr sized
        }
      } elseif {$over_early} {
        incr early
        if {![dict exists $no_down $name] && $worst < $clock_eco_slew - 10.0 && [clock_eco_step $driver -1]} {
          dict set changed $name 1
          incr sized
        }
      }
    }
    utl::report [format "Clock ECO round %d: mean %.1f ps, drivers late %d, early %d, over %.0f ps slew %d, %d sized" \
                   $round $mean $late $early $clock_eco_slew $slewed $sized]
    if {$sized == 0} break
  }

  # Copies at the largest size that still miss the slew bound drive
  # registers spread too far for one gate (the slot copies of run 029 with
  # up to 100 um across). Each is split once: the half of its registers
  # along the longer side of their box gets a copy of its own at its
  # centre, with the same clock, enable and scan enable.
  set block [ord::get_db_block]
  set top [lindex [lindex $::clock_eco_ladders 0] end]
  set split 0
  dict for {name entry} $drivers {
    lassign $entry driver low high worst
    if {[[$driver getMaster] getName] ne $top || $worst <= $clock_eco_slew} continue
    set gated [[$driver findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {[llength $sinks] < 2} continue
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half   [lrange $sorted [expr {[llength $sorted] / 2}] end]

    set copy [odb::dbInst_create $block [$driver getMaster] "${name}_split"]
    set net  [odb::dbNet_create $block "[$gated getName]_split"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$driver findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $half {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    $copy setLocation [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]
    $copy setPlacementStatus PLACED
    # The new net has no parasitics until the detailed route, and read
    # without any its registers came out 60 to 100 ps early, so that the
    # repairs below mended misses that routed wires would not give. It
    # gets a wire load from the half's box instead, at the 0.3 fF per um
    # of half perimeter that run 029's extraction gives the copies' nets.
    set half_xs [lmap sink $half {lindex $sink 1}]
    set half_ys [lmap sink $half {lindex $sink 2}]
    set perimeter [expr {([tcl::mathfunc::max {*}$half_xs] - [tcl::mathfunc::min {*}$half_xs] +
                          [tcl::mathfunc::max {*}$half_ys] - [tcl::mathfunc::min {*}$half_ys]) /
                         double([$block getDbUnitsPerMicron])}]
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net] != 1} {
      utl::error FLW 803 "the timer does not find the split net [$net getName]"
    }
    set_load [expr {0.3 * $perimeter}] $sta_net
    incr split
  }
  utl::report "Clock ECO: $split gate copies split"

  # Drivers still outside the bounds, for the log
  sta::find_timing_cmd 0
  lassign [clock_eco_state $pins] mean low high worst
  set left [dict create]
  foreach pin $pins {
    set arrival [clock_eco_arrival $pin]
    set slew    [get_property $pin slew_max]
    if {abs($arrival - $mean) <= $clock_eco_window && $slew <= $clock_eco_slew} continue
    set driver [clock_eco_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver eq "NULL"} continue
    dict lappend left [$driver getName] [list $arrival $slew]
  }
  dict for {name entries} $left {
    set inst [[ord::get_db_block] findInst $name]
    utl::report [format "Clock ECO: left %s %s, %d registers out, %.1f to %.1f ps, slew %.1f ps" \
      $name [[$inst getMaster] getName] [llength $entries] \
      [tcl::mathfunc::min {*}[lmap e $entries {lindex $e 0}]] \
      [tcl::mathfunc::max {*}[lmap e $entries {lindex $e 0}]] \
      [tcl::mathfunc::max {*}[lmap e $entries {lindex $e 1}]]]
  }
  utl::report [format "Clock ECO: %d cells sized; clk registers %.1f to %.1f ps, mean %.1f, worst slew %.1f ps" \
                 [dict size $changed] $low $high $mean $worst]
}
