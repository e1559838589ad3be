# Top fill, final database and GDS

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results [file normalize $::env(LQP_RESULTS)]
set slice_views [file normalize $::env(LQP_SLICE_VIEWS)]
source $flow_dir/slice/settings.tcl
source $flow_dir/top/settings.tcl
read_corner_views {slow}
read_liberty -corner slow $slice_views/lqp_slice_slow.lib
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

# Run-time technology file that names every LEF by its full path, the slice's abstract among them
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64} {
  lappend lef_files $platform_dir/lef/$ram.lef
}
lappend lef_files $slice_views/lqp_slice.lef
set template [open $platform_dir/KLayout/asap7.lyt]
set technology [read $template]
close $template
set entries [join [lmap lef $lef_files { string cat "<lef-files>$lef</lef-files>" }] ""]
regsub {<lef-files>.*?</lef-files>} $technology $entries technology
set lyt [open $results/$top_design.lyt w]
puts -nonewline $lyt $technology
close $lyt

# GDS from the routed DEF, the kit's cell layouts and the routed slice
# The slice's GDS carries its own copies of the kit's cells, which are the same layouts
# under the same names. The fakeram and fakeregfile macros have no layout and stay empty,
# and sign-off takes them as black boxes by their LEF.
set gds_files [lmap vt {R L SL} { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
lappend gds_files $slice_views/final.gds
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$top_design -rd in_def=$results/final.def -rd in_files=[join $gds_files " "] \
  -rd seal_file= -rd layer_map= -rd tech_file=$results/$top_design.lyt -rd out_file=$results/final.gds \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "wrote $results/final.gds"
