# ============================================================================
# macro_place.tcl : SRAM arrangement, halos and channel blockages
# ============================================================================

set build_dir $::env(BUILD_DIR)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $build_dir/2_1_floorplan.odb

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set site_width  0.054
set row_height  0.270
set channel     20.0
set halo        2.0
set min_channel 14.0

# ----------------------------------------------------------------------------
# Macros by master and instance name
# ----------------------------------------------------------------------------
set banks   [dict create]
set wcb     [dict create]
set staging [dict create]
set records [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {$master eq "fakeram_256x64" &&
      [regexp {^u_store[./]g_bank\[(\d+)\][./]g_sram\[(\d+)\][./]u_sram[./]u_macro$} $name -> group slice]} {
    dict set banks $group $slice $inst
  } elseif {$master eq "fakeram7_64x256" &&
            [regexp {^u_spill[./]u_wcb_(even|odd)[./]u_macro$} $name -> half]} {
    dict set wcb $half $inst
  } elseif {$master eq "fakeram7_64x256" &&
            [regexp {^u_spill[./]u_stage_(even|odd)[./]u_macro$} $name -> half]} {
    dict set staging $half $inst
  } elseif {$master eq "fakeregfile_128x64" &&
            [regexp {^u_expand[./]u_record_(lo|hi)[./]u_macro$} $name -> half]} {
    dict set records $half $inst
  } else {
    utl::error FLW 201 "macro $name ($master) has no place in the floorplan"
  }
}

set groups [lsort -integer [dict keys $banks]]
if {[llength $groups] ni {3 4}} {
  utl::error FLW 202 "found [llength $groups] bank groups, expected 3 or 4"
}
foreach group $groups {
  if {[lsort [dict keys [dict get $banks $group]]] ne {0 1 2 3}} {
    utl::error FLW 203 "bank group $group does not have slices 0 to 3"
  }
}
foreach {name found halves} [list wcb $wcb {even odd} staging $staging {even odd} records $records {hi lo}] {
  if {[lsort [dict keys $found]] ne $halves} {
    utl::error FLW 204 "the $name macros are not exactly $halves"
  }
}

# Origins snap outward onto the row grid, so abutting macros keep a sliver
# that the halo covers.
proc snap {value pitch origin direction} {
  set steps [expr {($value - $origin) / $pitch}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {$origin + $steps * $pitch}]
}

# Every SRAM pin is an M4 rectangle centred 12 nm above a multiple of 48 nm
# from the macro's origin, and the M4 tracks lie 12 nm above multiples of
# 48 nm. Off that grid no track passes through a pin's centre, and detailed
# routing stopped on such pins (DRT-0255). Macro origins therefore sit on a
# row and on a multiple of the M4 pitch at once: every 8 rows (2.16 um) from
# the first row that meets both.
set track_pitch_dbu [expr {round(0.048 * $dbu)}]
set row_dbu         [expr {round($row_height * $dbu)}]
set rows_per_step   1
while {($rows_per_step * $row_dbu) % $track_pitch_dbu != 0} {
  incr rows_per_step
}
set macro_pitch [expr {$rows_per_step * $row_height}]
set macro_y0    $core_y0
while {round($macro_y0 * $dbu) % $track_pitch_dbu != 0} {
  set macro_y0 [expr {$macro_y0 + $row_height}]
}

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Bank-group columns
# ----------------------------------------------------------------------------
# Even groups face east and odd groups west, so each pair faces a shared
# channel that holds both bank slices, and groups 1 and 2 stand back to back
# in the middle with the return bus above them.
set bank_master   [[dict get $banks 0 0] getMaster]
set bank_width    [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height   [expr {double([$bank_master getHeight]) / $dbu}]
set bank_pitch_y  [expr {ceil($bank_height / $macro_pitch - 1e-6) * $macro_pitch}]
set column_height [expr {3 * $bank_pitch_y + $bank_height}]
set field_width   [expr {[llength $groups] * $bank_width + 2 * $channel}]

set column_y [snap [expr {($core_y0 + $core_y1 - $column_height) / 2}] $macro_pitch $macro_y0 down]
set x        [snap [expr {($core_x0 + $core_x1) / 2 - 2 * $bank_width - $channel}] $site_width $core_x0 down]
if {[llength $groups] == 3} {
  set x [snap [expr {($core_x0 + $core_x1 - $field_width) / 2}] $site_width $core_x0 down]
}
set field_x0 $x

foreach group $groups {
  set orientation [expr {$group % 2 == 0 ? "MY" : "R0"}]
  foreach slice {0 1 2 3} {
    place_sram [dict get $banks $group $slice] $x [expr {$column_y + $slice * $bank_pitch_y}] $orientation
  }
  set x [expr {$x + $bank_width}]
  if {$group % 2 == 0} {
    set x [expr {$x + $channel}]
  }
  set x [snap $x $site_width $core_x0 up]
}
set field_x1 [expr {$x - $site_width}]

# ----------------------------------------------------------------------------
# Line buffers and task records
# ----------------------------------------------------------------------------
# The write-combining pair stands in the south-west corner, facing east into
# the spill logic, with a band for the task port registers beside the west
# edge. The staging pair mirrors it in the south-east corner, facing the
# expander. The records stand in the north of the east region, facing west.
set line_master [[dict get $wcb even] getMaster]
set line_width  [expr {double([$line_master getWidth]) / $dbu}]
set line_height [expr {double([$line_master getHeight]) / $dbu}]
set line_pitch  [expr {ceil($line_height / $macro_pitch - 1e-6) * $macro_pitch}]

set wcb_x [snap [expr {$core_x0 + $channel}] $site_width $core_x0 up]
place_sram [dict get $wcb even]     $wcb_x     $macro_y0                            MY
place_sram [dict get $wcb odd]      $wcb_x     [expr {$macro_y0 + $line_pitch}]     MY

set staging_x [snap [expr {$core_x1 - $channel - $line_width}] $site_width $core_x0 down]
place_sram [dict get $staging even] $staging_x $macro_y0                            R0
place_sram [dict get $staging odd]  $staging_x [expr {$macro_y0 + $line_pitch}]     R0

set record_master [[dict get $records lo] getMaster]
set record_width  [expr {double([$record_master getWidth]) / $dbu}]
set record_height [expr {double([$record_master getHeight]) / $dbu}]
set record_pitch  [expr {ceil($record_height / $macro_pitch - 1e-6) * $macro_pitch}]
set record_x      [snap [expr {$core_x1 - $channel - $record_width}] $site_width $core_x0 down]
set record_y      [snap [expr {$core_y1 - $record_pitch - $record_height}] $macro_pitch $macro_y0 down]
place_sram [dict get $records lo]   $record_x  $record_y                            R0
place_sram [dict get $records hi]   $record_x  [expr {$record_y + $record_pitch}]   R0

foreach {region gap} [list west [expr {$field_x0 - $wcb_x - $line_width}] \
                           east [expr {$staging_x - $field_x1}]] {
  if {$gap < $min_channel} {
    utl::error FLW 205 "the $region region leaves [format %.2f $gap] um beside the line buffers"
  }
}

# ----------------------------------------------------------------------------
# Halos and narrow channels
# ----------------------------------------------------------------------------
# Every macro keeps a halo free of rows and cells. A gap narrower than the
# minimum channel, between two macros or between a macro and the core edge,
# must lie inside the halos, so that no short row or lone tap is left in it.
# It also gets a hard blockage for the global placer.
set halo_width [expr {round($halo * $dbu)}]
set limit      [expr {round($min_channel * $dbu)}]
set obstacles  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  odb::dbBox_create $inst $halo_width $halo_width $halo_width $halo_width
  set box [$inst getBBox]
  lappend obstacles [list [$inst getName] 1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend obstacles [list "west edge"  0 [expr {[$core xMin] - $limit}] [$core yMin] [$core xMin] [$core yMax]]
lappend obstacles [list "east edge"  0 [$core xMax] [$core yMin] [expr {[$core xMax] + $limit}] [$core yMax]]
lappend obstacles [list "south edge" 0 [$core xMin] [expr {[$core yMin] - $limit}] [$core xMax] [$core yMin]]
lappend obstacles [list "north edge" 0 [$core xMin] [$core yMax] [$core xMax] [expr {[$core yMax] + $limit}]]

set blocked 0
foreach first $obstacles {
  foreach second $obstacles {
    lassign $first  first_name  first_halo  ax0 ay0 ax1 ay1
    lassign $second second_name second_halo bx0 by0 bx1 by1
    set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$overlap_y > 0 && $bx0 > $ax1 && $bx0 - $ax1 < $limit} {
      set gap    [expr {$bx0 - $ax1}]
      set region [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
    } elseif {$overlap_x > 0 && $by0 > $ay1 && $by0 - $ay1 < $limit} {
      set gap    [expr {$by0 - $ay1}]
      set region [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
    } else {
      continue
    }
    if {$gap > ($first_halo + $second_halo) * $halo_width} {
      utl::error FLW 206 "[format %.2f [expr {double($gap) / $dbu}]] um between $first_name and\
        $second_name is too narrow for a channel and too wide for the halos"
    }
    lassign $region x0 y0 x1 y1
    odb::dbBlockage_create $block [expr {max($x0, [$core xMin])}] [expr {max($y0, [$core yMin])}] \
      [expr {min($x1, [$core xMax])}] [expr {min($y1, [$core yMax])}]
    incr blocked
  }
}
utl::report "Placed [expr {[llength $obstacles] - 4}] macros, blocked $blocked narrow gaps"

write_db $build_dir/2_2_macros.odb
