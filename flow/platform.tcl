# ASAP7 views at the SS corner (0.63 V, 100 C)

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64} {
  read_lef $platform_dir/lef/$ram.lef
}

foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach ram {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64} {
  read_liberty $lib_dir/$ram.lib
}

# Cells the flow may not add
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}
set tap_master TAPCELL_ASAP7_75t_R
set scan_buffer BUFx2_ASAP7_75t_R
