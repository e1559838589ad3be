# A placed slice with one map SRAM turned to face the die edge, as bad input for the layout check

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64} {
  read_lef $platform_dir/lef/$ram.lef
}
read_def $::env(LQP_DEF)

set flipped ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [$inst getOrient] eq "MY"} {
    set flipped $inst
    break
  }
}
if {$flipped eq ""} {
  error "no mirrored map SRAM to flip"
}
lassign [$flipped getLocation] x y
$flipped setPlacementStatus PLACED
$flipped setOrient R0
$flipped setLocation $x $y
$flipped setPlacementStatus FIRM
puts "flipped [$flipped getName] to R0"
write_def $::env(LQP_BAD_DEF)
