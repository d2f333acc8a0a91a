# Probe run on run 039's databases under /var/cache (paths as run); its output is in the excerpts of run 039
set build_dir $::env(BUILD_DIR)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
proc arr {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [format %.1f [expr {[$path arrival] * 1e12}]]
}
proc walk {leafname} {
  set block [ord::get_db_block]
  set inst [$block findInst $leafname]
  set out {}
  set net [[$inst findITerm Y] getNet]
  set reg ""
  foreach it [$net getITerms] { if {[$it isInputSignal]} { set reg "[[$it getInst] getName]/[[$it getMTerm] getName]"; break } }
  lappend out "$reg [arr [get_pins $reg]]"
  for {set d 0} {$d < 20} {incr d} {
    set a "[$inst getName]/A"
    set y "[$inst getName]/Y"
    set net [[$inst findITerm A] getNet]
    set ylen [[$inst findITerm Y] getNet]
    lappend out "[$inst getName] [[$inst getMaster] getName] A [arr [get_pins $a]] Y [arr [get_pins $y]] in [$net getName] fanout [llength [$net getITerms]]"
    set drv ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv [$it getInst] } }
    if {$drv eq "" || ![string match BUF* [[$drv getMaster] getName]]} break
    set inst $drv
  }
  return [join $out "\n"]
}
estimate_parasitics -placement
sta::find_timing_cmd 0
puts "=== placement estimates"
foreach l {clkbuf_leaf_204_clk_regs clkbuf_leaf_201_clk_regs} { puts [walk $l] }
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.10
set_global_routing_layer_adjustment M2    0.55
set_global_routing_layer_adjustment M3    0.40
pin_access
global_route -congestion_iterations 50
estimate_parasitics -global_routing
sta::find_timing_cmd 0
puts "=== global-route estimates"
foreach l {clkbuf_leaf_204_clk_regs clkbuf_leaf_201_clk_regs} { puts [walk $l] }
write_guides /var/cache/probe/grt_probe.guide
