# Probe run on run 039's databases under /var/cache (paths as run); its output is in the excerpts of run 039
# Clock path to a payload-slot gate and to a late register-tree leaf on run 039's routed extraction, and the routed length of each net on the way
set build_dir $::env(BUILD_DIR)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $build_dir/6_final.spef
sta::find_timing_cmd 0
proc arr {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [format %.1f [expr {[$path arrival] * 1e12}]]
}
set block [ord::get_db_block]
foreach {start pin} {u_store.g_port\\[0\\].u_port.g_slot\\[0\\].u_gate.u_cell CLK clkbuf_leaf_204_clk_regs A clkbuf_leaf_87_clk_regs A} {
  puts "=== $start"
  set inst [$block findInst $start]
  for {set d 0} {$d < 20} {incr d} {
    set it [$inst findITerm $pin]
    set net [$it getNet]
    set drv ""
    foreach o [$net getITerms] { if {[$o isOutputSignal]} { set drv [$o getInst] } }
    set iname [string map {\\ ""} [$inst getName]]
    set line "[$inst getName] [[$inst getMaster] getName] $pin [arr [get_pins "$iname/$pin"]] net [$net getName] loads [expr {[llength [$net getITerms]] - 1}]"
    if {$drv ne ""} {
      set dname [string map {\\ ""} [$drv getName]]
      append line " driver [$drv getName] Y [arr [get_pins $dname/Y]]"
    }
    puts $line
    if {$drv eq "" || ![string match BUF* [[$drv getMaster] getName]]} break
    set inst $drv
    set pin A
  }
}
