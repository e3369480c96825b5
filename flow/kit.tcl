# ============================================================================
# kit.tcl: ASAP7 files and cell choices for both levels
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

# LVT comes first because the first flavour gives the flops and clock buffers.
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set sram_master fakeram_256x64
set sram_lef    $lef_dir/$sram_master.lef
set sram_lib    $lib_dir/$sram_master.lib

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

proc kit_libs {corner} {
  global lib_dir vt_names
  set files {}
  foreach vt $vt_names {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}
set libs_ss [kit_libs SS]
set libs_ff [kit_libs FF]

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, and the fractional drives crowd the pins.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQx4_ASAP7*
  SDF*
  ICG*
}
set site        asap7sc7p5t
set row_height  0.270
set site_width  0.054
set tap_cell    TAPCELL_ASAP7_75t_L
set tie_high    {TIEHIx1_ASAP7_75t_L H}
set tie_low     {TIELOx1_ASAP7_75t_L L}

# ----------------------------------------------------------------------------
# Spare-cell group
# ----------------------------------------------------------------------------

# One group: kind, cell and count. The kit has no two-input mux, so an AO22
# with one of the inverters on its select stands in for it.
set spare_cells {
  nand2   NAND2x1_ASAP7_75t_L       2
  nor2    NOR2x1_ASAP7_75t_L        2
  inv     INVx1_ASAP7_75t_L         2
  xor2    XOR2x1_ASAP7_75t_L        1
  aoi21   AOI21x1_ASAP7_75t_L       1
  oai21   OAI21x1_ASAP7_75t_L       1
  ao22    AO22x1_ASAP7_75t_L        1
  buf     BUFx4_ASAP7_75t_L         1
  dffr    DFFASRHQNx1_ASAP7_75t_L   1
}
set spare_reach 20.0

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------

# Both flop and twin store the complement of D, so the swap keeps polarity.
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set all_layers     {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set tracks_script  $platform_dir/openRoad/make_tracks.tcl
set rc_script      $platform_dir/setRC.tcl
