# Probe run on run 039's databases under /var/cache (paths as run); its output is in the excerpts of run 039
read_db $::env(DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set xs {}; set ys {}; set nb 0; set nother 0
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set m [[[$it getInst] getMaster] getName]
    if {[string match BUF* $m]} {incr nb} else {incr nother}
    lassign [[$it getInst] getLocation] x y; lappend xs $x; lappend ys $y
  }
  if {$nb < 2 || $nother > 0} continue
  set w [expr {([tcl::mathfunc::max {*}$xs]-[tcl::mathfunc::min {*}$xs])/1000.0}]
  set h [expr {([tcl::mathfunc::max {*}$ys]-[tcl::mathfunc::min {*}$ys])/1000.0}]
  puts [format "INNER %s %s %s loads=%d %.1f x %.1f" [$inst getName] [[$inst getMaster] getName] [$net getName] $nb $w $h]
}
