# Top floorplan

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(LQP_RESULTS)
file mkdir $results
source $flow_dir/platform.tcl
source $flow_dir/slice/settings.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/pins.tcl
set_thread_count 4

read_slice_abstract
read_verilog $::env(LQP_NETLIST)
link_design $top_design
read_sdc $::env(LQP_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Outline
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $top_width $top_height] \
  -core_area [list $top_core_margin $top_core_margin \
    [expr {$top_width - $top_core_margin}] [expr {$top_height - $top_core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Slices in a row on the south strip, u_slice0 at the west end
set slice_x $slice_gap
foreach index {0 1 2 3} {
  place_macro -macro_name u_slice$index -location [list $slice_x $south_strip] -orientation R0
  set slice_x [expr {$slice_x + $die_width + $slice_gap}]
}

# Rate SRAMs, sorted by name, one track below the north core edge because place_macro snaps upward
set rate_y [expr {$top_height - $top_core_margin - 42.0 - 0.048}]
set rate_rams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $rate_master} {
    lappend rate_rams [$inst getName]
  }
}
foreach name [lsort -dictionary $rate_rams] x $rate_x orient $rate_orient {
  place_macro -macro_name $name -location [list $x $rate_y] -orientation $orient
}

# Taps, with rows kept clear of the macros' halos
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Supply grid
source $flow_dir/pdn/top.tcl

# Pins
place_pin_row [south_pin_order] south $pin_layer $top_pin_span_south
place_pin_row [port_names $top_north_pins] north $pin_layer $top_pin_span_north

# Scan flops
source $flow_dir/scan/swap.tcl

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
write_verilog $results/1_floorplan.v
