# Probe run on run 038's databases under /var/cache (paths as run); its output is in the excerpts of run 039
set build_dir $::env(BUILD_DIR)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $::env(CLOCK_SPEF)
source $::env(FLOW_SCRIPTS)/clock_eco.tcl
set pins {}
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock"] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fake* $ref] || [string match ICG* $ref]} continue
  lappend pins $pin
}
sta::find_timing_cmd 0
set sum 0.0
set drivers [dict create]
foreach pin $pins {
  set a [clock_eco_arrival $pin]
  set sum [expr {$sum + $a}]
  set d [clock_eco_driver [[sta::sta_to_db_pin $pin] getNet]]
  dict lappend drivers [$d getName] [list $a [get_property $pin slew_max]]
}
set mean [expr {$sum / [llength $pins]}]
puts "MEAN $mean n [llength $pins]"
dict for {name es} $drivers {
  set as [lmap e $es {lindex $e 0}]
  set ss [lmap e $es {lindex $e 1}]
  set lo [tcl::mathfunc::min {*}$as]; set hi [tcl::mathfunc::max {*}$as]; set sl [tcl::mathfunc::max {*}$ss]
  set inst [[ord::get_db_block] findInst $name]
  set in ""
  foreach it [$inst getITerms] { if {[$it isInputSignal] && [$it getNet] ne "NULL" && [[$it getNet] getSigType] eq "CLOCK"} { set in [[$it getNet] getName] } }
  puts [format "DRV %s %s n=%d lo=%.1f hi=%.1f slew=%.1f in=%s" $name [[$inst getMaster] getName] [llength $as] [expr $lo-$mean] [expr $hi-$mean] $sl $in]
}
