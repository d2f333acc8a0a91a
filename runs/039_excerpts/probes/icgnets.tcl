# Probe run on run 038's databases under /var/cache (paths as run); its output is in the excerpts of run 039
read_db /var/cache/run038/build/athabasca/6_final.odb
set block [ord::get_db_block]
set counts [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set nbuf 0; set nicg 0
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set m [[[$it getInst] getMaster] getName]
    if {[string match BUF* $m]} {incr nbuf} elseif {[string match ICG* $m]} {incr nicg}
  }
  set nn [$net getName]
  regsub {_[0-9]+_clk$} $nn {} pat
  if {$nbuf > 0} { puts "NONLEAF [$inst getName] [[$inst getMaster] getName] on $nn bufs=$nbuf icgs=$nicg" }
  dict incr counts [regsub {clknet_(leaf|[0-9]+)_.*} $nn {\1}]
}
puts $counts
