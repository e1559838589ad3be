# Last setup and hold repairs on the routed top

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(LQP_RESULTS)
set slice_views $::env(LQP_SLICE_VIEWS)
source $flow_dir/slice/settings.tcl
source $flow_dir/top/settings.tcl
read_top_views {slow fast}
set_thread_count 4

# The base revision starts from its routed database. The final revision starts from the base
# revision's ECO result, with the final slice's views in LQP_SLICE_VIEWS.
if {[info exists ::env(LQP_ECO_START)]} {
  set start $::env(LQP_ECO_START)
} else {
  set start $results/4_route
}
read_db $start.odb
set_mode func
set ::clock_tree_built 1
set_stage_rules $top_signal_layers $top_clock_layers
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0

# Timing on the extracted wires
read_extracted_wires $start.spef
report_slack_summary
add_shift_mode {slow fast} $start.spef
report_shift_slack

# Repairs on the extracted wires
# Setup is repaired here too, because detailed routing took about 4 ns of TNS from the global
# route's estimate across hundreds of slice bus ends. Hold gets no margin at this stage. The
# setup margin of 5 ps covers the reset bound in shift mode, which sign-off read 3 ps worse
# than this estimate.
set block [ord::get_db_block]
set pins_before [net_pins $block]
# repair_design runs only where a net breaks a slew, capacitance or fanout limit. Called on
# a clean layout it buffers long nets over the slices all the same, and those buffers took
# 95 ps from the dispatch outputs of u_slice0.
global_route -start_incremental
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts "nets over a slew, capacitance or fanout limit: $limit_violations"
if {$limit_violations > 0} {
  repair_design
}
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 0

# Test-control trees, which sign-off judges for slew although both modes hold them constant
# (u_slice1/scan_en read 289 ps against 277 ps)
set resized_nets [size_test_control_drivers $block {scan_en test_mode}]
read_sdc $::env(LQP_SDC)
set_propagated_clock [all_clocks]

detailed_placement
global_route -end_incremental

puts "nets touched by the repair: [unroute_touched_nets $block $pins_before]"
foreach net [lsort -unique $resized_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route what the repair changed
detailed_route -output_drc $results/5_eco_drc.rpt -verbose 1
check_antennas -report_file $results/5_antenna.rpt
write_db $results/5_eco.odb

# Timing of the result, after the write because extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_eco.spef
  read_spef -name ${corner}_shift_wires $results/5_eco.spef
}
read_sdc $::env(LQP_SDC)
set_propagated_clock [all_clocks]
report_slack_summary
report_shift_slack
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $results/5_eco_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $results/5_eco_hold.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $results/5_eco_ends.rpt
report_design_area

# Clock arrivals on extracted wires
foreach corner {slow fast} {
  set registers [mean_clock_arrival clk $corner]
  puts [format "top register insertion at %s: %.1f ps" $corner $registers]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne "lqp_slice" && $master ne $rate_master} {
      continue
    }
    set pin [$inst getName]/clk
    set arrival [mean_arrival $pin $corner]
    puts [format "clk arrival at %s at %s: %.1f ps, %.1f ps ahead of the registers" $pin $corner \
      $arrival [expr {$registers - $arrival}]]
  }
}
report_clock_skew
