# Probe run on run 038's databases under /var/cache (paths as run); its output is in the excerpts of run 039
read_db /var/cache/run038/build/athabasca/4_1_cts.odb
set block [ord::get_db_block]
set hist [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set xs {}; set ys {}
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    lassign [[$it getInst] getLocation] x y
    lappend xs $x; lappend ys $y
  }
  if {[llength $xs] < 2} continue
  set w [expr {([tcl::mathfunc::max {*}$xs]-[tcl::mathfunc::min {*}$xs])/1000.0}]
  set h [expr {([tcl::mathfunc::max {*}$ys]-[tcl::mathfunc::min {*}$ys])/1000.0}]
  set b [expr {int(($w+$h)/5)*5}]
  dict incr hist $b
  if {$w+$h > 30} { puts [format "BIG %s %s n=%d %.1f x %.1f" [$inst getName] [[$inst getMaster] getName] [llength $xs] $w $h] }
}
puts [lsort -integer -stride 2 $hist]
