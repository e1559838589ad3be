# Layout picture from a DEF

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64} {
  read_lef $platform_dir/lef/$ram.lef
}
if {[info exists ::env(LQP_EXTRA_LEF)]} {
  foreach lef $::env(LQP_EXTRA_LEF) {
    read_lef $lef
  }
}
read_def $::env(LQP_DEF)

# Supply nets hide the cells unless the picture is of the grid
set options [list -display_option {Misc/Instances/Names false}]
if {[info exists ::env(LQP_SHOW_GRID)]} {
  lappend options -display_option {Nets/Signal false}
} else {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
if {[info exists ::env(LQP_AREA)]} {
  lappend options -area $::env(LQP_AREA)
}
save_image -width 700 {*}$options $::env(LQP_PICTURE)
