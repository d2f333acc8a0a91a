# ============================================================================
# ci_check.tcl : constraints, macros and supplies of the placed design
# ============================================================================

set build_dir $::env(BUILD_DIR)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $build_dir/3_place.odb

set block    [ord::get_db_block]
set failures 0

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# OpenSTA only warns about a name that matches nothing, so every warning
# raised while the SDC is read counts as a failure.
set sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "STA-$id $message"
  ::sta::sta_warn_reported $id $message
}
read_sdc $::env(SDC_FILE)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_reported ::sta::sta_warn

foreach warning $sdc_warnings {
  utl::warn FLW 301 "$::env(SDC_FILE): $warning"
  incr failures
}

# Unconstrained endpoints are judged by the sign-off's early run, which CI
# runs on the same database. OpenSTA passes no clock through a clock gate
# whose SE is held at 1, so in shift mode it leaves every gated register
# unclocked here.

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Each macro is fixed inside the core on the row grid, unrotated (its pins
# are on M4 and face east or west) and clear of the other macros.
set core       [$block getCoreArea]
set row        [lindex [$block getRows] 0]
set site       [$row getSite]
set origin_x   [$core xMin]
set origin_y   [$core yMin]
set macros     {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name   [$inst getName]
  set box    [$inst getBBox]
  set origin [$inst getLocation]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {([lindex $origin 0] - $origin_x) % [$site getWidth] != 0 ||
      ([lindex $origin 1] - $origin_y) % [$site getHeight] != 0} {
    lappend problems "off the placement grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend problems "rotated [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  foreach problem $problems {
    utl::warn FLW 303 "macro $name: $problem"
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::warn FLW 304 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr unconnected
    }
  }
}
incr failures $unconnected
# The grid is checked alone, and each cell's supply pins by their nets
# above. check_power_grid over every placed cell takes more than three
# minutes a mode, and sign-off's grid check does that on the final design.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    utl::warn FLW 305 "$net: $message"
    incr failures
  }
}

if {$failures > 0} {
  utl::error FLW 300 "$failures problems in the placed design"
}
utl::report "Constraints, macros and supplies are clean"
