# Probe run on run 039's databases under /var/cache (paths as run); its output is in the excerpts of run 039
# Routed wire length of every clock net against the half perimeter of its pins, run 039's 6_final.odb
read_db /var/cache/athabasca_rel/build/athabasca/6_final.odb
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set w [$net getWire]
  if {$w eq "NULL"} continue
  set len 0
  set dec [odb::dbWireDecoder]
  $dec begin $w
  set px ""
  while {1} {
    set op [$dec next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} { set px ""; continue }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set p [$dec getPoint]
      if {$px ne ""} { incr len [expr {abs([lindex $p 0]-$px)+abs([lindex $p 1]-$py)}] }
      set px [lindex $p 0]; set py [lindex $p 1]
    }
  }
  set xs {}; set ys {}
  foreach it [$net getITerms] { lassign [$it getAvgXY] ok x y; lappend xs $x; lappend ys $y }
  if {[llength $xs] < 2} continue
  set hp [expr {[tcl::mathfunc::max {*}$xs]-[tcl::mathfunc::min {*}$xs]+[tcl::mathfunc::max {*}$ys]-[tcl::mathfunc::min {*}$ys]}]
  puts [format "CLK %s pins=%d routed=%.1f hpwl=%.1f ratio=%.2f" [$net getName] [llength $xs] [expr {$len/1000.0}] [expr {$hp/1000.0}] [expr {$hp>0 ? double($len)/$hp : 0}]]
}
