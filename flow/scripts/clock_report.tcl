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
report_worst_slack -max

# Late clock arrival at a pin, in ps
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path   [sta::vertex_worst_arrival_path $vertex max]
  if {$path eq "NULL" || $path eq ""} {
    utl::error FLW 701 "no clock arrives at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc clock_of {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  return [get_name [lindex $clocks 0]]
}

# ----------------------------------------------------------------------------
# Sink groups
# ----------------------------------------------------------------------------
set groups [dict create]
foreach pin [all_registers -clock_pins] {
  if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  dict lappend groups "[clock_of $pin] registers" $pin
}

set input_registers  [dict create]
set output_registers [dict create]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk pclk rst_n presetn scan_en test_mode}} {
    lappend data_inputs $port
  }
}
foreach pin [all_fanout -from $data_inputs -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
  if {[llength $clock_pin] == 1} {
    dict set input_registers [get_full_name $clock_pin] $clock_pin
  }
}
dict for {name pin} $input_registers {
  dict lappend groups "[clock_of $pin] input-port registers" $pin
}

foreach pin [all_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin is_clock]} {
    dict set output_registers [get_full_name $pin] $pin
  }
}
dict for {name pin} $output_registers {
  dict lappend groups "[clock_of $pin] output-port registers" $pin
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
puts $report "# Late clock arrival at the slow corner, ps, from [file tail $::env(CLOCK_DB)]"
puts $report [format "%-34s %6s %8s %8s %8s %8s" group sinks min mean max skew]
foreach name [lsort [dict keys $groups]] {
  set pins [dict get $groups $name]
  if {[string match " *" $name]} {
    utl::error FLW 702 "[llength $pins] sinks have no single clock"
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
