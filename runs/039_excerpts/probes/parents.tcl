# Probe run on run 039's databases under /var/cache (paths as run); its output is in the excerpts of run 039
read_db /var/cache/athabasca_rel/build/athabasca/4_cts.odb
set block [ord::get_db_block]
set f [open /var/cache/probe/lateleaves.txt]
foreach n [split [string trim [read $f]] "\n"] {
  set i [$block findInst $n]
  set net [[$i findITerm A] getNet]
  set d ""; foreach it [$net getITerms] { if {[$it isOutputSignal]} { set d [[$it getInst] getName] } }
  puts "PARENT $n [$net getName] $d [llength [$net getITerms]]"
}
