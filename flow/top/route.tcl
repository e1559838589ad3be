# Top routing on M2 to M7

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(LQP_RESULTS)
set slice_views $::env(LQP_SLICE_VIEWS)
source $flow_dir/slice/settings.tcl
source $flow_dir/top/settings.tcl
read_top_views {slow fast}
set_thread_count 4

read_db $results/3_cts.odb
set ::clock_tree_built 1
read_sdc $::env(LQP_SDC)
set_propagated_clock [all_clocks]
set_stage_rules $top_signal_layers $top_clock_layers
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M4

# Global route
# M7 keeps its full room. Over the slices it is cut into short columns by the supply via
# stacks from M9, and with the 25% taken off there two repeater nets that cross u_slice0
# found one track between two stacks where the column has two.
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0

# The router goes on past an overflow whose tracks are free in detail, and writes the
# congestion report only when there is one, so a report left from an earlier run is removed
# first. A few edges one track over their adjusted capacity may stand, because the adjustment
# holds a quarter of each M2 to M6 edge back and the detailed router can use those tracks.
# More edges, or any edge further over, stop the stage.
set overflow_edges_allowed 10
proc stop_on_overflow {report} {
  global overflow_edges_allowed
  if {![file exists $report] || [file size $report] == 0} {
    return
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set edges 0
  set worst 0
  foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
    incr edges
    set worst [expr {max($worst, $usage - $capacity)}]
  }
  puts "global route: $edges gcell edges over their adjusted capacity, worst by $worst tracks"
  if {$edges == 0 || $edges > $overflow_edges_allowed || $worst > 1} {
    error "global route overflows, see $report"
  }
}
file delete -force $results/4_1_congestion.rpt $results/4_2_congestion.rpt
global_route -congestion_report_file $results/4_1_congestion.rpt -verbose
stop_on_overflow $results/4_1_congestion.rpt
write_db $results/4_1_groute.odb

# Port budgets go by the mean register arrival, so the SDC is read again once wires are known
estimate_parasitics -global_routing
read_sdc $::env(LQP_SDC)
set_propagated_clock [all_clocks]
report_slack_summary

# Repair on the global routes
# Timing alone is repaired here. repair_design on these routes buffered 12,946 nets that run
# over the slices, for sharper edges that no limit asks for, while no net broke a slew,
# capacitance or fanout limit. The buffers crowded the south strip, the incremental routes
# took the input stage's clock nets round them, and those branches came out 280 ps late.
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/4_2_congestion.rpt
stop_on_overflow $results/4_2_congestion.rpt
estimate_parasitics -global_routing
report_slack_summary

# Antennas
if {[check_antennas -report_file $results/4_antenna.rpt] > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
}
write_db $results/4_2_groute.odb

# Detailed route
detailed_route -output_drc $results/4_route_drc.rpt -verbose 1
check_antennas -report_file $results/4_antenna_routed.rpt
write_db $results/4_route.odb

# Extracted wires for the repairs of the next stage, after the write because extraction
# drops the router's patches from the database
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/4_route.spef
read_extracted_wires $results/4_route.spef
report_slack_summary
report_design_area
