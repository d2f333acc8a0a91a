# ============================================================================
# scan_stitch.tcl : scan chains stitched by location after global placement
# ============================================================================
# Chains 0 to 22 take the scan flops on clk and chain 23 those on pclk, so no
# chain mixes clocks and none needs a lockup latch. Within a clock the flops
# are ordered along a serpentine over the core (bands of a few rows, run west
# to east and back), and that order is cut into equal runs, one per chain.
# Each flop's SI takes the previous flop's QN, so every chain inverts once per
# stage. The first SI of chain N is the port scan_in[N], and its last QN
# drives scan_out[N] in place of the tie cell that held the port low.
#
# The chain list goes to reports/scan_chains.txt: one line per flop with the
# chain, the position from scan_in and the instance name. The shift
# simulation and the chain check read it.

set build_dir $::env(BUILD_DIR)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $build_dir/3_1_global_place.odb

set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set scan    [$db findMaster SDFHx1_ASAP7_75t_R]
set domains {clk 23 pclk 1}
set band    [expr {round(4 * 0.270 * $dbu)}]

# The port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
set flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $scan} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    utl::error FLW 511 "[$inst getName] is clocked from '$port', which has no chains"
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 512 "[$inst getName] is stitched already"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  # West to east on even bands, east to west on odd ones
  set along [expr {$row % 2 == 0 ? $x : -$x}]
  set group [[[$inst findITerm CLK] getNet] getName]
  dict lappend flops $port [list $row $along [$inst getName] $inst $group]
}

# Flops behind one clock gate share a subtree whose latency can differ from
# the rest by a hundred picoseconds or more, so each gate's flops form one
# run of the chain, and only the ends of such runs cross between subtrees.
# Runs follow the serpentine by their centres.
proc serpentine_rank {entries} {
  set rows 0
  set along 0
  foreach entry $entries {
    incr rows  [lindex $entry 0]
    incr along [expr {abs([lindex $entry 1])}]
  }
  set row [expr {$rows / [llength $entries]}]
  set x   [expr {$along / [llength $entries]}]
  return [list $row [expr {$row % 2 == 0 ? $x : -$x}]]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# A port's net loses its tie cell (and any port buffer behind it) before the
# last flop's output takes the port.
proc release_output {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match TIE* $master] && ![string match BUF* $master]} {
        utl::error FLW 513 "[$bterm getName] is driven by $master, not a tie cell"
      }
      if {[string match BUF* $master]} {
        set next [[$inst findITerm A] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

set listing [open $build_dir/reports/scan_chains.txt w]
puts $listing "# chain position instance (position 0 is next to scan_in)"
set chain 0
dict for {port count} $domains {
  set runs [dict create]
  foreach entry [dict get $flops $port] {
    dict lappend runs [lindex $entry 4] $entry
  }
  set ranked {}
  dict for {group entries} $runs {
    lappend ranked [concat [serpentine_rank $entries] [list $group]]
  }
  # lsort is stable: by position along the band, then by band
  set serpentine {}
  foreach run [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
    set entries [dict get $runs [lindex $run 2]]
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
      lappend serpentine [lindex $entry 3]
    }
  }
  set total [llength $serpentine]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last  [expr {($part + 1) * $total / $count - 1}]
    set in_bterm  [$block findBTerm "scan_in\[$chain\]"]
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
      utl::error FLW 514 "ports scan_in\[$chain\] and scan_out\[$chain\] are missing"
    }
    set previous [$in_bterm getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_bterm connect $previous
    }
    set position 0
    foreach inst [lrange $serpentine $first $last] {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      puts $listing "$chain $position [$inst getName]"
      incr position
    }
    release_output $out_bterm
    $out_bterm connect $previous
    utl::report "Chain $chain on $port: $position flops"
    incr chain
  }
}
close $listing

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# buffer_ports ran before the chains existed, when the scan inputs were
# unread and the scan outputs tied, so the chains' ports met the flops
# directly; six of them were still unbuffered on the routed design (run 017).
# Each scan input and each scan output gets a buffer beside its pin. Placed
# beside the last flop of its chain, a scan output's buffer drove the whole
# wire to the north edge, up to 450 um, which the resizer does not buffer on
# a port's net (scan_out[6]: 1430 ps of slew and -84 ps of setup after the
# tree in run 029). At the pin, the long wire is on the flop's own net.
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
proc place_in_core {inst x y} {
  global core
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
for {set chain 0} {$chain < 24} {incr chain} {
  set in_bterm  [$block findBTerm "scan_in\[$chain\]"]
  set port_net  [$in_bterm getNet]
  set buffer    [odb::dbInst_create $block $port_buffer "scan_in_input_$chain"]
  set buffered  [odb::dbNet_create $block "scan_in_buffered_$chain"]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $buffered
    }
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  set box [$in_bterm getBBox]
  place_in_core $buffer [$box xMin] [$box yMin]

  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set flop_net  [$out_bterm getNet]
  set driver    ""
  foreach iterm [$flop_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    utl::error FLW 515 "scan_out\[$chain\] has no driver"
  }
  set buffer    [odb::dbInst_create $block $port_buffer "scan_out_output_$chain"]
  set buffered  [odb::dbNet_create $block "scan_out_buffered_$chain"]
  $out_bterm disconnect
  [$buffer findITerm A] connect $flop_net
  [$buffer findITerm Y] connect $buffered
  $out_bterm connect $buffered
  set box [$out_bterm getBBox]
  place_in_core $buffer [$box xMin] [$box yMin]
}
utl::report "Port buffers on 24 scan inputs and 24 scan outputs"
global_connect

write_db $build_dir/3_2_scan_stitch.odb
