# Slice views for the top

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(LQP_RESULTS)
source $flow_dir/platform.tcl
source $flow_dir/slice/settings.tcl

read_db $results/2_place.odb

# The SDC leaves out the port drivers when LQP_TIMING_VIEW is set, so no arc carries a driver's delay
set ::env(LQP_TIMING_VIEW) 1
read_sdc $::env(LQP_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $results/${design}_placed.lef
write_timing_model -library_name ${design}_slow $results/${design}_placed_slow.lib
