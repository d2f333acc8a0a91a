# ============================================================================
# floorplan.tcl : outline from the netlist, rows, tracks and pins
# ============================================================================

set build_dir    $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
source $::env(FLOW_SCRIPTS)/libraries.tcl

read_verilog $build_dir/1_synth.v
link_design athabasca

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area  [expr {$cell_area + $area}]
  }
}

# The outline was sized at the first RTL freeze (commit c85a819) from that
# netlist's 10,580.1 um2 of standard cells and 18,022.0 um2 of macros at 47%
# utilization. Chip integration holds the block to it, so a later netlist
# keeps the outline and only reports its own utilization.
set frozen_area  [expr {10580.1 + 18022.0}]
set utilization  0.47
set aspect_ratio 1.25
set site_width   0.054
set row_height   0.270
set core_area    [expr {$frozen_area / $utilization}]
set core_height  [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width   [expr {round($core_area / $core_height / $site_width) * $site_width}]

# Ten rows of margin hold the pins clear of the first rows. The die is
# widened to exactly 1.25:1 with the east and west margins; the west margin
# stays a whole number of 0.108 um (two sites, three M3 tracks), so that the
# rows keep their place on the routing grid.
set margin       [expr {10 * $row_height}]
set die_height   [expr {$core_height + 2 * $margin}]
set die_width    [expr {round($aspect_ratio * $die_height * 4000) / 4000.0}]
set west_margin  [expr {floor(($die_width - $core_width) / 2 / 0.108) * 0.108}]

utl::report "Standard cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"
utl::report "Core [format %.3f $core_width] x [format %.3f $core_height] um,\
  utilization [format %.2f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]%"

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $west_margin $margin [expr {$west_margin + $core_width}] [expr {$margin + $core_height}]] \
  -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Signal routing stays on M2 to M7, M8 and M9 carry the supplies
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Port groups take their own stretch of one edge. Pins alternate between the
# two layers of the edge and sit on evenly spaced tracks of their layer.
proc place_edge_pins {names edge from to layers} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set low   [expr {round(min($from, $to) * $dbu)}]
  set high  [expr {round(max($from, $to) * $dbu)}]

  set layer_names [dict create]
  set index 0
  foreach name $names {
    dict lappend layer_names [lindex $layers [expr {$index % 2}]] $name
    incr index
  }

  dict for {layer_name pins} $layer_names {
    set layer  [$tech findLayer $layer_name]
    set grid   [$block findTrackGrid $layer]
    set width  [expr {double([$layer getWidth]) / $dbu}]
    set length [expr {max(4 * $width, ceil([$layer getArea] / $width * 1000) / 1000.0)}]
    if {$edge eq "west" || $edge eq "east"} {
      set tracks [$grid getGridY]
      set size   [list $length $width]
    } else {
      set tracks [$grid getGridX]
      set size   [list $width $length]
    }
    set inside {}
    foreach track $tracks {
      if {$track >= $low && $track <= $high} {
        lappend inside $track
      }
    }
    if {$from > $to} {
      set inside [lreverse $inside]
    }

    set step [expr {double([llength $inside]) / [llength $pins]}]
    if {$step < 2} {
      utl::error FLW 102 "[llength $pins] pins do not fit on $layer_name between $from and $to"
    }

    set position 0
    foreach name $pins {
      set along [expr {double([lindex $inside [expr {int(($position + 0.5) * $step)}]]) / $dbu}]
      set inset [expr {$length / 2}]
      switch $edge {
        west  { set location [list [expr {double([$die xMin]) / $dbu + $inset}] $along] }
        east  { set location [list [expr {double([$die xMax]) / $dbu - $inset}] $along] }
        south { set location [list $along [expr {double([$die yMin]) / $dbu + $inset}]] }
        north { set location [list $along [expr {double([$die yMax]) / $dbu - $inset}]] }
      }
      place_pin -pin_name $name -layer $layer_name -location $location \
        -pin_size $size -force_to_die_boundary -placed_status
      incr position
    }
  }
}

# A name is a scalar port or a whole bus, a pattern with * is matched as is
proc port_names {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] ||
          [string first "\[" $name] == [string length $pattern] &&
          [string equal -length [string length $pattern] $pattern $name]} {
        lappend matched $name
      }
    }
    if {[llength $matched] == 0} {
      utl::error FLW 103 "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

set core_x0 $west_margin
set core_y0 $margin
set core_x1 [expr {$west_margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
set third   [expr {$core_width / 3}]
set quarter [expr {$core_height / 4}]

# West edge: task ports, task0 at the top
foreach port {0 1 2 3} {
  set top [expr {$core_y1 - $port * $quarter}]
  place_edge_pins [port_names task${port}_valid task${port}_ready task${port}_first \
                     task${port}_beats task${port}_groups task${port}_data] \
    west $top [expr {$top - $quarter}] {M4 M6}
}

# East edge: launch ports, launch0 at the top
foreach port {0 1 2 3} {
  set top [expr {$core_y1 - $port * $quarter}]
  place_edge_pins [port_names launch${port}_valid launch${port}_ready launch${port}_last \
                     launch${port}_task launch${port}_group_valid launch${port}_group \
                     launch${port}_beat_valid launch${port}_beat launch${port}_data] \
    east $top [expr {$top - $quarter}] {M4 M6}
}

# South edge: AXI write west, return bus input with clk and rst_n in the
# middle, AXI read east
place_edge_pins [port_names l2_aw* l2_w* l2_b*] \
  south $core_x0 [expr {$core_x0 + $third}] {M5 M7}
set tex_in [port_names tex_in]
place_edge_pins [concat [lrange $tex_in 0 287] [port_names clk rst_n] [lrange $tex_in 288 end]] \
  south [expr {$core_x0 + $third}] [expr {$core_x1 - $third}] {M7 M5}
place_edge_pins [port_names l2_ar* l2_r*] \
  south [expr {$core_x1 - $third}] $core_x1 {M5 M7}

# North edge: APB west, return bus output in the middle, scan east
place_edge_pins [port_names pclk presetn apb_*] \
  north $core_x0 [expr {$core_x0 + $third}] {M7 M5}
place_edge_pins [port_names tex_out] \
  north [expr {$core_x0 + $third}] [expr {$core_x1 - $third}] {M5 M7}
place_edge_pins [port_names scan_en test_mode scan_in scan_out] \
  north [expr {$core_x1 - $third}] $core_x1 {M5 M7}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 104 "port [$bterm getName] has no place on the edges"
  }
}

write_db $build_dir/2_1_floorplan.odb
