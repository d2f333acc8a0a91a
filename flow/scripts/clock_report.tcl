# ============================================================================
# clock_report.tcl : insertion delay and skew by sink group
# ============================================================================
# Reads CLOCK_DB (a database with built trees) and writes CLOCK_REPORT. Wires
# are estimated from placement unless CLOCK_SPEF names extracted parasitics.
# Latencies are the late clock arrivals at the slow corner.

set build_dir $::env(BUILD_DIR)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}
read_sdc $::env(SDC_FILE)
report_worst_slack -max

# Late arrival of the rising clock edge at a pin, in ps
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path   [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    utl::error FLW 701 "no clock arrives at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc clock_of {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  if {[llength $names] == 0} {
    return "unclocked"
  }
  return [join [lsort -unique $names] +]
}

# ----------------------------------------------------------------------------
# Sink groups
# ----------------------------------------------------------------------------
set groups [dict create]
foreach pin [all_registers -clock_pins] {
  if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  dict lappend groups "[clock_of $pin] registers" $pin
}

# Port registers, found through the combinational cones of the data ports
set block [ord::get_db_block]
proc cone_registers {net direction} {
  set found {}
  set frontier [list $net]
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier current]
    if {[dict exists $seen [$current getId]]} continue
    dict set seen [$current getId] 1
    foreach iterm [$current getITerms] {
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {$direction eq "forward" && ![$iterm isInputSignal]} continue
      if {$direction eq "backward" && ![$iterm isOutputSignal]} continue
      if {[$master isSequential] || [$master isBlock]} {
        lappend found $inst
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} continue
        if {($direction eq "forward" && [$other isOutputSignal]) ||
            ($direction eq "backward" && [$other isInputSignal])} {
          lappend frontier $next
        }
      }
    }
  }
  return $found
}

set input_registers  [dict create]
set output_registers [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(clk|pclk|rst_n|presetn|scan_en|test_mode)$} $name]} continue
  if {[$bterm getIoType] eq "INPUT"} {
    foreach inst [cone_registers $net forward] {
      dict set input_registers [$inst getName] 1
    }
  } else {
    foreach inst [cone_registers $net backward] {
      dict set output_registers [$inst getName] 1
    }
  }
}
foreach {kind registers} [list input $input_registers output $output_registers] {
  dict for {name flag} $registers {
    set pin [get_pins -quiet -of_objects [get_cells $name] -filter "is_clock"]
    if {[llength $pin] == 1} {
      dict lappend groups "[clock_of $pin] $kind-port registers" $pin
    }
  }
}

# Registers behind a clock gate, and on the free tree
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set gated 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gated 1
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  dict lappend groups "[clock_of $pin] [expr {$gated ? "gated" : "free-tree"}] registers" $pin
}

foreach cell [get_cells -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
    dict lappend groups "[clock_of $pin] SRAM clock pins" $pin
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $::env(CLOCK_REPORT) w]
puts $report "# Late arrival of the rising clock edge at the slow corner, ps, from [file tail $::env(CLOCK_DB)]"
puts $report [format "%-34s %6s %8s %8s %8s %8s" group sinks min mean max skew]
foreach name [lsort [dict keys $groups]] {
  set pins [dict get $groups $name]
  if {[string match "unclocked *" $name]} {
    puts $report "# unclocked, first of [llength $pins]: [get_full_name [lindex $pins 0]]"
    continue
  }
  set values {}
  foreach pin $pins {
    lappend values [latency $pin]
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "%-34s %6d %8.1f %8.1f %8.1f %8.1f" $name [llength $values] $low $mean $high \
    [expr {$high - $low}]]
}
close $report
foreach name {"clk registers" "pclk registers" "clk SRAM clock pins"} {
  if {![dict exists $groups $name]} {
    utl::error FLW 703 "no sinks in the group '$name'"
  }
}
puts [exec cat $::env(CLOCK_REPORT)]
