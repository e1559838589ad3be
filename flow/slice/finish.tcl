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

# Run-time technology file that names every LEF by its full path
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64} {
  lappend lef_files $platform_dir/lef/$ram.lef
}
set template [open $platform_dir/KLayout/asap7.lyt]
set technology [read $template]
close $template
set entries [join [lmap lef $lef_files { string cat "<lef-files>$lef</lef-files>" }] ""]
regsub {<lef-files>.*?</lef-files>} $technology $entries technology
set lyt [open $results/$design.lyt w]
puts -nonewline $lyt $technology
close $lyt

# GDS from the routed DEF and the kit's cell layouts
# The fakeram and fakeregfile macros come with no layout, so their cells are allowed to stay
# empty. Sign-off takes them as black boxes by their LEF.
set cell_gds [lmap vt {R L SL} { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$design -rd in_def=$results/final.def -rd in_files=[join $cell_gds " "] \
  -rd seal_file= -rd layer_map= -rd tech_file=$results/$design.lyt -rd out_file=$results/final.gds \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "wrote $results/final.gds"
