# Slice floorplan

set design lqp_slice
set die_width 166.32
set die_height 102.6
set core_margin 1.08
set macro_halo 2.0
set utilization_target 50
set utilization_limit 55

# Write-back map SRAMs: two stacks against the side edges, pins facing the centre
set map_master fakeram7_64x256
set map_orient {MY MY R0 R0}

# Partial-quad SRAMs: two pairs at the top of the centre, each pair facing across a channel
set pq_master fakeregfile_128x64
set pq_orient {MY R0 MY R0}
set pq_channel 12.0

# Signal pins on M5 between the map stacks
set pin_layer M5
set pin_span {36.0 130.0}
set north_pins {
  scan_in* scan_en test_mode cfg_credits* cfg_timeout* cfg_merge_en cfg_flush stat_sel*
  fq_valid fq_ready fq_data* clk rst_n stat_value* draw_busy* scan_out*
}
set south_pins {
  ssel_valid ssel_ready ssel_data* wret_valid wret_ready wret_data* disp_valid disp_credit disp_data*
}

# Routing and supply
set signal_layers M2-M6
set clock_layers M4-M6
set supply_pin_layer M6

# Scan, with the chain count of the shared package
set package [open [file dirname [file dirname [file normalize [info script]]]]/../rtl/lqp_pkg.sv]
regexp {SLICE_CHAINS = (\d+);} [read $package] -> scan_chains
close $package
set chain_limit 300
set sync_first_stage {*sync*.meta*}
