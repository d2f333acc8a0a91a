# ============================================================================
# scan_swap.tcl : plain flops become scan flops ahead of global placement
# ============================================================================
# Every DFFHQNx1 becomes an SDFHx1 of the same name, on the same clock, data
# and output nets. The scan flop's only output is QN, as the plain flop's, so
# the functional logic is unchanged; SE joins the scan_en port and SI stays
# open until the chains are stitched by location after global placement.
#
# Left out of the chains, as plain flops:
#   - both stages of every two-flop synchronizer (instances u_sync_*), so that
#     no chain passes through a crossing;
#   - the reset synchronizers' DFFASRHQNx1, which have no scan twin.
# The master changes by a new instance, since SDFHx1 has two pins more than
# DFFHQNx1 and odb swaps masters only between equal pin sets.

set build_dir $::env(BUILD_DIR)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $build_dir/2_floorplan.odb

set db       [ord::get_db]
set block    [ord::get_db_block]
set plain    [$db findMaster DFFHQNx1_ASAP7_75t_R]
set scan     [$db findMaster SDFHx1_ASAP7_75t_R]
set scan_en  [$block findNet scan_en]
if {$plain eq "NULL" || $scan eq "NULL" || $scan_en eq "NULL"} {
  utl::error FLW 501 "DFFHQNx1, SDFHx1 or the scan_en net is missing"
}

set swapped     0
set synchronizer 0
set others      [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master ne $plain} {
    if {[$master isSequential]} {
      dict incr others [$master getName]
    }
    continue
  }
  set name [$inst getName]
  if {[regexp {(^|\.)u_sync_[^.]*\.} $name]} {
    incr synchronizer
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 502 "$name/$pin is not connected"
    }
    dict set nets $pin $net
  }
  $inst rename "${name}__plain"
  set twin [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect

utl::report "Swapped $swapped flops for SDFHx1, kept $synchronizer synchronizer stages plain"
dict for {name count} $others {
  utl::report "Kept $count $name (no scan twin or not a plain flop)"
}
if {$swapped == 0} {
  utl::error FLW 503 "no flop was swapped"
}

write_db $build_dir/3_0_scan_swap.odb
