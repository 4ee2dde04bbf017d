# ASAP7 views, read from the installed platform at run time

set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# Threshold flavors: RVT carries the flops and clock buffers, LVT and SLVT serve repair
set vt_flavors {R L SL}
set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Liberty by corner
set liberty_families {
  AO     nldm_211120.lib.gz
  INVBUF nldm_220122.lib.gz
  OA     nldm_211120.lib.gz
  SIMPLE nldm_211120.lib.gz
  SEQ    nldm_220123.lib
}
set corner_tags {ss SS tt TT ff FF}
foreach {corner tag} $corner_tags {
  set liberty($corner) {}
  foreach vt $vt_flavors {
    foreach {family suffix} $liberty_families {
      lappend liberty($corner) $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${tag}_${suffix}
    }
  }
}

# Cells that repair never picks
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

set tap_cell TAPCELL_ASAP7_75t_R
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
