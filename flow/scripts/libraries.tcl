# ============================================================================
# libraries.tcl : slow-corner Liberty views and cells kept from repair
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

suppress_message STA 1212

# Standard cells first, so the session takes their ps and fF units
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# SRAM macros, typical view only
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# Cells kept from repair
# DFFHQx4 has no scan twin, and the fractional drives crowd pin access.
# Flops keep their synthesized RVT DFFHQNx1, which has a one-to-one scan
# twin. Resizing a flop also re-times the whole ideal clock net, which made
# each repair move cost a full timing update.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
                    DFFHQNx2_ASAP7_75t_* DFFHQNx3_ASAP7_75t_*
                    *DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL}
