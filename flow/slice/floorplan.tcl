# Slice floorplan

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(LQP_RESULTS)
file mkdir $results
source $flow_dir/platform.tcl
source $flow_dir/slice/settings.tcl
source $flow_dir/pins.tcl
set_thread_count 4

read_verilog $::env(LQP_NETLIST)
link_design $design
read_sdc $::env(LQP_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Outline
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Map SRAMs, sorted by name: lower and upper of the west stack, then of the east stack
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set map_rams [instances_of $map_master]
set map_width 33.25
set map_height 46.8
set east_x [expr {$core_right - $map_width}]
set upper_y [expr {$core_margin + $map_height + $map_gap}]
set map_places [list \
  [list $core_margin $core_margin] \
  [list $core_margin $upper_y] \
  [list $east_x $core_margin] \
  [list $east_x $upper_y]]
foreach name $map_rams place $map_places orient $map_orient {
  place_macro -macro_name $name -location $place -orientation $orient
}

# Partial-quad SRAMs against the north core edge, centred between the stacks
set pq_rams [instances_of $pq_master]
set pq_width 8.36
set pq_height 33.6
set centre [expr {$die_width / 2.0}]
set pq_x [expr {$centre - 2 * $pq_width - $pq_channel}]
set pq_y [expr {$core_top - $pq_height}]
foreach name $pq_rams orient $pq_orient {
  place_macro -macro_name $name -location [list $pq_x $pq_y] -orientation $orient
  set pq_x [expr {$pq_x + $pq_width + ($orient eq "MY" ? $pq_channel : 0)}]
}

# Mirrored regfile pin edges just short of an M3 track
# A mirrored regfile whose pin edge lay 7 nm past an M3 track left about 280 router markers
# against its own M4 supply pins. Each one is moved west by under one pitch, so that its pin
# edge ends 1 nm short of a track, as the regfiles that routed clean do.
set block [ord::get_db_block]
set m3_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M3]] getGridX]
set m3_origin [lindex $m3_tracks 0]
set m3_pitch [expr {[lindex $m3_tracks 1] - $m3_origin}]
foreach name $pq_rams {
  set inst [$block findInst $name]
  if {[$inst getOrient] ne "MY"} {
    continue
  }
  set shift [expr {([[$inst getBBox] xMax] - $m3_origin + 1) % $m3_pitch}]
  if {$shift} {
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - $shift}] $y
    $inst setPlacementStatus $status
    puts "$name moved west by $shift nm"
  }
}

# Taps, with rows kept clear of the SRAMs' halos
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Supply grid
source $flow_dir/pdn/slice.tcl

# Pins
place_pin_row [port_names $north_pins] north $pin_layer $pin_span
place_pin_row [port_names $south_pins] south $pin_layer $pin_span

# Scan flops
source $flow_dir/scan/swap.tcl

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
write_verilog $results/1_floorplan.v
