# Slice views for the top, one corner a session

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(LQP_RESULTS)
set corner $::env(LQP_CORNER)
source $flow_dir/slice/settings.tcl
read_corner_views [list $corner]

read_db $results/final.odb

# The SDC leaves out the port drivers when LQP_TIMING_VIEW is set, so no arc carries a driver's delay
set ::env(LQP_TIMING_VIEW) 1
set ::clock_tree_built 1
read_spef $results/final.spef
read_sdc $::env(LQP_SDC)
set_propagated_clock [all_clocks]

report_clock_skew
puts [format "register insertion delay at %s: %.1f ps" $corner [mean_clock_arrival clk]]
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
