# Slice placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(LQP_RESULTS)
source $flow_dir/platform.tcl
source $flow_dir/slice/settings.tcl
set_thread_count 4

read_db $results/1_floorplan.odb
read_sdc $::env(LQP_SDC)
set_stage_rules $signal_layers $clock_layers

# Clock wires are estimated on M5, where the tree will run
set_wire_rc -clock -layer M5

# First placement, then chains by location
global_placement -density 0.62 -pad_left 1 -pad_right 1
set scan_domains [list clk $scan_chains]
source $flow_dir/scan/stitch.tcl
global_connect
write_db $results/2_1_global.odb

# Timing-driven placement of the stitched netlist
global_placement -incremental -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# Sign-off wants a buffer at every port that switches
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
write_db $results/2_place.odb
write_def $results/2_place.def
write_verilog $results/2_place.v

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $results/2_place_paths.rpt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end > $results/2_place_ends.rpt
report_checks -path_delay min -group_path_count 3 > $results/2_place_hold.rpt
report_design_area
