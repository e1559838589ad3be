# Slice routing on M2 to M6

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(LQP_RESULTS)
source $flow_dir/slice/settings.tcl
read_corner_views {slow fast}
set_thread_count 4

read_db $results/3_cts.odb
set ::clock_tree_built 1
read_sdc $::env(LQP_SDC)
set_propagated_clock [all_clocks]
set_stage_rules $signal_layers $clock_layers
set_wire_rc -clock -layer M5

# Global route
# M4 gets less of its room than the rest, to keep tracks free along the map SRAMs' inner
# edges, whose pins fill every M4 track there.
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M4 0.35
global_route -congestion_report_file $results/4_1_congestion.rpt -verbose
write_db $results/4_1_groute.odb

# Port budgets go by the mean register arrival, so the SDC is read again once wires are known
estimate_parasitics -global_routing
read_sdc $::env(LQP_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns -max

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/4_2_congestion.rpt
estimate_parasitics -global_routing
report_slack_summary

# Antennas
# The kit's LEF carries no antenna rules, so the check is expected to find nothing.
if {[check_antennas -report_file $results/4_antenna.rpt] > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
}
write_db $results/4_2_groute.odb

# Detailed route
detailed_route -output_drc $results/4_route_drc.rpt -verbose 1
check_antennas -report_file $results/4_antenna_routed.rpt
write_db $results/4_route.odb

# Extracted wires for the repairs of the next stage
# Extraction drops the router's patches from the database, so it follows the write.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/4_route.spef
