# Top fill, final database and GDS

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results [file normalize $::env(LQP_RESULTS)]
set slice_views [file normalize $::env(LQP_SLICE_VIEWS)]
source $flow_dir/slice/settings.tcl
source $flow_dir/top/settings.tcl
read_top_views {slow}
set_thread_count 4

read_db $results/5_eco.odb

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# Extracted wires of the final layout, after the writes because extraction drops the router's patches
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef

# GDS from the routed DEF, the kit's cell layouts and the routed slice
# The slice's GDS carries its own copies of the kit's cells, which are the same layouts
# under the same names.
write_final_gds $top_design $results [list $slice_views/lqp_slice.lef] [list $slice_views/final.gds]
