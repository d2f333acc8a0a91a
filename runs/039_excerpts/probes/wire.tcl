# Probe run on run 038's databases under /var/cache (paths as run); its output is in the excerpts of run 039
read_db /var/cache/run038/build/athabasca/6_final.odb
set block [ord::get_db_block]
foreach nn {clknet_leaf_112_clk_regs clknet_leaf_96_clk_regs clknet_leaf_199_clk_regs clknet_leaf_122_clk_regs clknet_leaf_74_clk_regs} {
  set net [$block findNet $nn]
  set w [$net getWire]
  set lens [dict create]
  set dec [odb::dbWireDecoder]
  $dec begin $w
  set layer ""; set px ""; set py ""
  while {1} {
    set op [$dec next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$dec getLayer] getName]; set px ""; continue
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set p [$dec getPoint]; set x [lindex $p 0]; set y [lindex $p 1]
      if {$px ne ""} { dict incr lens $layer [expr {abs($x-$px)+abs($y-$py)}] }
      set px $x; set py $y
    }
    if {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[[$dec getVia] getTopLayer] getName]
    }
  }
  set nd [$net getNonDefaultRule]
  puts "$nn ndr=[expr {$nd eq "NULL" ? "none" : [$nd getName]}] [dict map {k v} $lens {expr {$v/1000.0}}]"
}
