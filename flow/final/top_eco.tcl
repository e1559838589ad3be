# Final top: the base top's routed database with the final slice's views
# flow/top/finish.tcl then runs unchanged on the result, with LQP_SLICE_VIEWS on the final
# slice, and merges the final slice's GDS.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(LQP_RESULTS)
set base_results $::env(LQP_BASE_TOP)
set slice_views $::env(LQP_SLICE_VIEWS)
file mkdir $results
source $flow_dir/slice/settings.tcl
source $flow_dir/top/settings.tcl
read_top_views {slow fast}
set_thread_count 4

# The database keeps the base slice's abstract. The final slice's LEF has the same outline,
# pins and obstructions, so only its timing views are new.
read_db $base_results/5_eco.odb
set_mode func
set ::clock_tree_built 1
set_stage_rules $top_signal_layers $top_clock_layers
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0

set block [ord::get_db_block]

# Timing on the base top's extracted wires
read_extracted_wires $base_results/5_eco.spef
add_shift_mode {slow fast} $base_results/5_eco.spef
report_slack_summary
report_shift_slack

# Slice clocks against the top's registers
# The final slice's insertion is about 6 ps later at SS than the base's, inside the 10 ps that
# the clock tree stage leaves alone, so the slice clock buffers stay where they hang.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $rate_master} {
    dict set sram_clocks [$inst getName] {}
  }
}
report_slice_clocks

# Repairs at the slice boundary
# Only the slice's arcs changed, so the misses that repair finds end or start at a slice pin.
# repair_design runs only on a limit violation, as in the base ECO.
set pins_before [net_pins $block]
global_route -start_incremental
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts "nets over a slew, capacitance or fanout limit: $limit_violations"
if {$limit_violations > 0} {
  repair_design
}
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 0
detailed_placement
global_route -end_incremental

# Route what changed
puts "nets touched by the repair: [unroute_touched_nets $block $pins_before]"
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
report_slice_clocks
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $results/5_eco_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $results/5_eco_hold.rpt
report_design_area
