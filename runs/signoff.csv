name,figure,value
lqp_slice,bench_cycles,2967
lqp_slice,bench_quads_per_cycle_2x1,0.995
lqp_slice,bench_quads_per_cycle_2x2,0.995
lqp_slice,bench_quads_per_kcycle,1000
lqp_slice,bench_warps_per_8_cycles,1
lqp_slice,cell_area_um2,4995.49
lqp_slice,core_area_um2,17552
lqp_slice,die_area_um2,18142.2
lqp_slice,excepted_endpoints,3354
lqp_slice,exceptions,7
lqp_slice,hold_slack_ns,0.003278
lqp_slice,max_delays_ns,0.6
lqp_slice,period_ns,1.111
lqp_slice,power_mw,86.7403
lqp_slice,setup_slack_ns,0.004248
lqp_slice,synth_cells,23762
lqp_slice,timed_endpoints,30882
lqp_slice,wire_length_um,233323
lqp_slice-final,bench_cycles,2967
lqp_slice-final,bench_lane_occupancy_merge_off,0.523
lqp_slice-final,bench_lane_occupancy_merge_on,0.579
lqp_slice-final,bench_quads_per_cycle_2x1,0.995
lqp_slice-final,bench_quads_per_cycle_2x2,0.995
lqp_slice-final,bench_quads_per_kcycle,1000
lqp_slice-final,bench_warps_per_8_cycles,1
lqp_slice-final,cell_area_um2,5103.92
lqp_slice-final,core_area_um2,17552
lqp_slice-final,die_area_um2,18142.2
lqp_slice-final,excepted_endpoints,3362
lqp_slice-final,exceptions,7
lqp_slice-final,hold_slack_ns,0.003604
lqp_slice-final,max_delays_ns,0.6
lqp_slice-final,period_ns,1.111
lqp_slice-final,power_mw,86.7086
lqp_slice-final,setup_slack_ns,0.004805
lqp_slice-final,synth_cells,24034
lqp_slice-final,timed_endpoints,30920
lqp_slice-final,wire_length_um,240239
lqp_top,bench_cycles,2967
lqp_top,bench_quads_per_cycle_2x1,0.995
lqp_top,bench_quads_per_cycle_2x2,0.995
lqp_top,bench_quads_per_kcycle,1000
lqp_top,bench_warps_per_8_cycles,1
lqp_top,cell_area_um2,5280.04
lqp_top,core_area_um2,129640
lqp_top,die_area_um2,131595
lqp_top,excepted_endpoints,2328
lqp_top,exceptions,13
lqp_top,hold_slack_ns,0.009209
lqp_top,max_delays_ns,1
lqp_top,period_ns,1.111
lqp_top,power_mw,394.643
lqp_top,setup_slack_ns,0.091895
lqp_top,synth_cells,19531
lqp_top,timed_endpoints,24918
lqp_top,wire_length_um,683875
lqp_top-final,bench_cycles,2967
lqp_top-final,bench_lane_occupancy_merge_off,0.523
lqp_top-final,bench_lane_occupancy_merge_on,0.579
lqp_top-final,bench_quads_per_cycle_2x1,0.995
lqp_top-final,bench_quads_per_cycle_2x2,0.995
lqp_top-final,bench_quads_per_kcycle,1000
lqp_top-final,bench_warps_per_8_cycles,1
lqp_top-final,cell_area_um2,5280.22
lqp_top-final,core_area_um2,129640
lqp_top-final,die_area_um2,131595
lqp_top-final,excepted_endpoints,2328
lqp_top-final,exceptions,13
lqp_top-final,hold_slack_ns,0.009209
lqp_top-final,max_delays_ns,1
lqp_top-final,period_ns,1.111
lqp_top-final,power_mw,365.478
lqp_top-final,setup_slack_ns,0.056434
lqp_top-final,synth_cells,19531
lqp_top-final,timed_endpoints,24926
lqp_top-final,wire_length_um,683875
