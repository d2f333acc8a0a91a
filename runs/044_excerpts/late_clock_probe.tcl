# ============================================================================
# late_clock_probe.tcl : clock-path cells of late registers on a routed database
# ============================================================================
# Run with PROBE_DB, PROBE_SPEF, SDC_FILE, FLOW_SCRIPTS and FLOW_CORNERS=slow
# set, from the repository root; not part of the flow or CI.

source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(FLOW_CORNERS) { read_spef -corner $corner $::env(PROBE_SPEF) }
read_sdc $::env(SDC_FILE)
sta::find_timing_cmd 0
proc arr {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {return -1}
  return [expr {[$path arrival] * 1e12}]
}
set rows {}
set sum 0.0
foreach pin [all_registers -clock_pins -clock clk] {
  set a [arr $pin]
  if {$a < 0} continue
  lappend rows [list $pin $a]
  set sum [expr {$sum + $a}]
}
set mean [expr {$sum / [llength $rows]}]
puts "mean $mean registers [llength $rows]"
set drv [dict create]
foreach row $rows {
  lassign $row pin a
  if {$a < $mean + 40} continue
  set d [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  set inst [get_cells -of_objects $d]
  set name [get_full_name $inst]
  if {![dict exists $drv $name]} {
    set in ""
    foreach p [get_pins -of_objects $inst -filter "direction==input"] {
      if {[string match */CLK [get_full_name $p]] || [string match */A [get_full_name $p]]} { set in $p }
    }
    set ina [expr {$in eq "" ? -1 : [arr $in]}]
    set up [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $in] -filter "direction==output"]]]
    set upcell [get_property [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $in] -filter "direction==output"]] ref_name]
    dict set drv $name [list [get_property $inst ref_name] $ina $up $upcell [get_full_name [get_nets -of_objects $in]] 0 0]
  }
  set v [dict get $drv $name]
  lset v 5 [expr {[lindex $v 5] + 1}]
  lset v 6 [expr {max([lindex $v 6], $a - $mean)}]
  dict set drv $name $v
}
set ups [dict create]
dict for {name v} $drv {
  puts [format "%-70s %-20s in %.1f max +%.1f n %d from %s %s net %s" $name [lindex $v 0] [expr {[lindex $v 1]-$mean}] [lindex $v 6] [lindex $v 5] [lindex $v 2] [lindex $v 3] [lindex $v 4]]
  dict incr ups "[lindex $v 2] [lindex $v 3]"
}
puts "== upstream drivers"
dict for {u n} $ups { puts "$u $n" }
