# Top floorplan

set top_design lqp_top
set slice_gap 12.0
set max_channel 12.0
set south_strip 22.14
set north_strip 50.22
set top_core_margin 1.08
set top_width [expr {2 * $slice_gap + 4 * $die_width + 3 * $slice_gap}]
set top_height [expr {$south_strip + $die_height + $north_strip}]
set top_utilization_limit 40

# Rate SRAMs at the west end of the north strip, pins facing the rate logic between them
set rate_master fakeram_256x64
set rate_orient {MY R0}
set rate_x {24.0 80.72}

# Pins: the wide buses on the south edge at one pitch, the rest on the north edge
set top_pin_span_south [list 2.0 [expr {$top_width - 2.0}]]
set top_pin_span_north [list 100.0 [expr {$top_width - 100.0}]]
set top_north_pins {
  scan_in* scan_en test_mode pclk presetn apb_psel apb_penable apb_pwrite apb_paddr*
  apb_pwdata* apb_prdata* apb_pready apb_pslverr clk rst_n scan_out*
}

# South order: rasterizer and rate words, then sample selects, warp returns and dispatch
# beats, the four cores interleaved a byte at a time with each bus's control bits beside byte 0
proc south_pin_order {} {
  set order [port_names {rast_valid rast_ready rast_data* rtex_valid rtex_ready rtex_data*}]
  foreach {bus width controls} {ssel 96 {valid ready} wret 40 {valid ready} disp 64 {valid credit}} {
    for {set byte 0} {$byte < $width / 8} {incr byte} {
      for {set core 0} {$core < 4} {incr core} {
        if {$byte == 0} {
          foreach control $controls {
            lappend order ${bus}${core}_$control
          }
        }
        for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
          lappend order "${bus}${core}_data\[$bit\]"
        }
      }
    }
  }
  return $order
}

# Routing and supply
set top_signal_layers M2-M7
set top_clock_layers M4-M7

# Power mesh of 1.6 um straps, a little over twice the density of the reference mesh (straps
# every 20 um). M9 repeats at a twentieth of the slice pitch for each rail, so that every slice
# sees it alike, and M8 follows the M6 pairs at 10.8 um.
set mesh_width 1.6
set mesh_pitch [expr {($die_width + $slice_gap) / 20}]
if {[info exists ::env(LQP_MESH_PITCH)]} {
  set mesh_pitch $::env(LQP_MESH_PITCH)
}

# Scan: the top's own chains, clk first, then pclk
set package [open [file dirname [file dirname [file normalize [info script]]]]/../rtl/lqp_pkg.sv]
set package_text [read $package]
close $package
regexp {TOP_CLK_CHAINS = (\d+);} $package_text -> top_clk_chains
regexp {TOP_PCLK_CHAINS = (\d+);} $package_text -> top_pclk_chains
set top_scan_domains [list clk $top_clk_chains pclk $top_pclk_chains]

# Register stages held near their pins and slices
set input_stage_cells {u_rast_in.* u_rate_unit.in_word* u_rate_unit.in_valid*}
set input_stage_width 206.0
set input_stage_height 10.8
set fq_stage_cells {u_distributor.g_slice\\\[%d\\\].stage_*}
set fq_band_height 5.4

# Slice views
# Before the tree the slice is timed by its view at SS alone. The later stages read a view for
# each corner from slice_views, which each of them sets.
proc read_slice_abstract {} {
  read_lef $::env(LQP_SLICE_VIEWS)/lqp_slice.lef
  read_liberty $::env(LQP_SLICE_VIEWS)/lqp_slice_slow.lib
}

proc read_top_views {corners} {
  global slice_views
  read_corner_views $corners
  foreach corner $corners {
    read_liberty -corner $corner $slice_views/lqp_slice_$corner.lib
  }
}

# Shift mode beside the functional one
# In test mode rst_n passes the reset synchronizers' bypass, so its bound of 1 ns reaches
# through the reset tree, and through each slice's rst_n pin to the ready that it gates.
# Repair sees that only with the shift mode loaded, so the stages after the tree read the
# same constraints again as mode shift, with a scene for each corner. The functional mode
# must already be named, because the first named mode takes over the unnamed one.
proc add_shift_mode {corners spef} {
  global slice_views
  set ::env(LQP_MODE) shift
  read_sdc -mode shift $::env(LQP_SDC)
  set ::env(LQP_MODE) func
  foreach corner $corners {
    set files [corner_liberty_files $corner]
    lappend files $slice_views/lqp_slice_$corner.lib
    if {$spef eq ""} {
      define_scene ${corner}_shift -mode shift -liberty $files
    } else {
      read_spef -name ${corner}_shift_wires $spef
      define_scene ${corner}_shift -mode shift -liberty $files -spef ${corner}_shift_wires
    }
  }
  set_propagated_clock [all_clocks]
  set_mode func
}

proc report_shift_slack {} {
  set_mode shift
  puts "shift mode:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  set_mode func
}
