# ============================================================================
# libraries.tcl : Liberty views by corner and cells kept from repair
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

suppress_message STA 1212

# Placement times the slow corner alone. From the clock tree on, the stages
# set FLOW_CORNERS to "slow fast": setup is repaired at the slow corner and
# hold at both.
proc read_corner_libraries {corner tag} {
  global lib_dir
  set args {}
  if {$corner ne ""} {
    set args [list -corner $corner]
  }
  # Standard cells first, so the session takes their ps and fF units
  foreach vt {RVT LVT SLVT} {
    read_liberty {*}$args $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$args $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty {*}$args $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$args $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$args $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # SRAM macros, typical view only, read for each corner
  foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty {*}$args $lib_dir/$macro.lib
  }
}

if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
  define_corners {*}$::env(FLOW_CORNERS)
  foreach corner $::env(FLOW_CORNERS) {
    read_corner_libraries $corner [dict get {slow SS fast FF} $corner]
  }
} else {
  read_corner_libraries "" SS
}

# Cells kept from repair
# DFFHQx4 has no scan twin, and the fractional drives crowd pin access.
# Flops keep their synthesized RVT DFFHQNx1, which has a one-to-one scan
# twin. Resizing a flop also re-times the whole ideal clock net, which made
# each repair move cost a full timing update.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
                    DFFHQNx2_ASAP7_75t_* DFFHQNx3_ASAP7_75t_*
                    *DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL}

# The delay cells are freed for hold repair from the tree on. They give more
# delay for each cell placed, which took a quarter off the hold buffers.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
