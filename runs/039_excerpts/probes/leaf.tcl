# Probe run on run 038's databases under /var/cache (paths as run); its output is in the excerpts of run 039
read_db /var/cache/run038/build/athabasca/4_cts.odb
set block [ord::get_db_block]
foreach name {clkbuf_leaf_112_clk_regs clkbuf_leaf_96_clk_regs clkbuf_leaf_199_clk_regs clkbuf_leaf_216_clk_regs} {
  set inst [$block findInst $name]
  set loc [$inst getLocation]
  set out [$inst findITerm Y]
  set net [$out getNet]
  set in [[$inst findITerm A] getNet]
  puts "$name [[$inst getMaster] getName] at [expr [lindex $loc 0]/1000.0] [expr [lindex $loc 1]/1000.0] net [$net getName] in [$in getName]"
  set xs {}; set ys {}
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} continue
    set i [$it getInst]
    set l [$i getLocation]
    lappend xs [expr [lindex $l 0]/1000.0]; lappend ys [expr [lindex $l 1]/1000.0]
    puts "   [$i getName] [[$i getMaster] getName] [$it getMTerm] [expr [lindex $l 0]/1000.0] [expr [lindex $l 1]/1000.0]"
  }
}
