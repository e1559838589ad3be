# Final slice floorplan: the base floorplan with the final netlist

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(LQP_RESULTS)
file mkdir $results
source $flow_dir/platform.tcl
source $flow_dir/slice/settings.tcl
set_thread_count 4

# Outline, rows, tracks, SRAMs, taps, grid and pins of the base revision
read_db $::env(LQP_BASE_FLOORPLAN)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Final netlist
source $::env(LQP_NETLIST_UPDATE)
read_sdc $::env(LQP_SDC)

# Scan flops
source $flow_dir/scan/swap.tcl

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
write_verilog $results/1_floorplan.v
