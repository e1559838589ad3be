# Slice fill, final database and GDS

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results [file normalize $::env(LQP_RESULTS)]
source $flow_dir/slice/settings.tcl
read_corner_views {slow}
set_thread_count 4

read_db $results/5_eco.odb

# Flavour swaps that the ECO made on its extracted wires
set swap_file [open $results/5_eco_swaps.txt]
foreach line [split [string trim [read $swap_file]] "\n"] {
  if {$line ne ""} {
    lassign $line name master
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
}
close $swap_file

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# Extracted wires for the views, after the writes because extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef

# GDS from the routed DEF and the kit's cell layouts
write_final_gds $design $results
