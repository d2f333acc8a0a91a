# ============================================================================
# final_swaps.tcl : the final stage's threshold-flavour swaps, applied to
#                   the final database
# ============================================================================
# final.tcl writes 6_final.odb before its extraction and lists the swaps
# that its slew step chose in 6_final_swaps.txt, one line a swap: instance,
# cell before, cell after. This session applies them to the written
# database, whose router patches are intact, and writes the database,
# DEF and netlist again. A swap keeps the cell's layout and pins, so the
# wires stay as they are.

set build_dir $::env(BUILD_DIR)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $build_dir/6_final.odb
set block [ord::get_db_block]

set stream [open $build_dir/6_final_swaps.txt]
set lines [split [string trim [read $stream]] "\n"]
close $stream

set applied 0
foreach line $lines {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 3} {
    utl::error FLW 807 "6_final_swaps.txt: cannot read the line '$line'"
  }
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 808 "6_final_swaps.txt names $name, which the database does not hold"
  }
  if {[[$inst getMaster] getName] ne $from} {
    utl::error FLW 809 "$name is [[$inst getMaster] getName], not $from as 6_final_swaps.txt says"
  }
  set master [[ord::get_db] findMaster $to]
  if {$master eq "NULL"} {
    utl::error FLW 810 "no cell $to for $name"
  }
  $inst swapMaster $master
  incr applied
}
utl::report "Final swaps: $applied applied"
if {$applied > 0} {
  check_placement -verbose
  write_db      $build_dir/6_final.odb
  write_def     $build_dir/6_final.def
  write_verilog $build_dir/6_final.v
}
