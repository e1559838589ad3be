# Slice clock tree and repair at both corners

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(LQP_RESULTS)
source $flow_dir/slice/settings.tcl
read_corner_views {slow fast}
set_thread_count 4

read_db $results/2_place.odb
read_sdc $::env(LQP_SDC)
set_stage_rules $signal_layers $clock_layers
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# SRAM clock pins off their nets
# The tree builder would put the SRAMs on a macro tree of their own, clocked far ahead of the
# registers. They come off now and are hung on the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend sram_clocks [$inst getName] [list $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off: [llength [concat {*}[dict values $sram_clocks]]] on [dict size $sram_clocks] SRAMs"

# Register tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(LQP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set insertion_slow [mean_clock_arrival clk slow]
set insertion_fast [mean_clock_arrival clk fast]
puts [format "register insertion delay: slow %.1f ps, fast %.1f ps" $insertion_slow $insertion_fast]

# Tree nets and their arrivals at the slow corner
set net_arrivals {}
dict for {name driver} [clock_tree_nets clk] {
  dict set net_arrivals $name [clock_arrival $driver slow]
}

# SRAM clock buffers on the tree
# Each SRAM gets its own buffer. The first pick assumes 60 ps for that buffer and its wire,
# and later rounds move the buffer input up or down the tree by the error measured.
set sram_buffers {}
dict for {inst_name pins} $sram_clocks {
  set inst [$block findInst $inst_name]
  set wanted [expr {$insertion_slow - $sram_clock_lead - 60.0}]
  set net [nearest_tree_net $inst $wanted $net_arrivals]
  set loads {}
  foreach entry $pins {
    [$inst findITerm [lindex $entry 0]] connect [$block findNet $net]
    lappend loads "$inst_name/[lindex $entry 0]"
  }
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins $loads -buffer_name sram_clock_buffer -net_name sram_clock_net
  dict set sram_buffers $inst_name [list [clock_driver [lindex $loads 0]] $net [lindex $loads 0]]
}

foreach round {1 2 3} {
  estimate_parasitics -placement
  set insertion_slow [mean_clock_arrival clk slow]
  dict for {inst_name entry} $sram_buffers {
    set error [expr {[clock_arrival [lindex $entry 2] slow] - ($insertion_slow - $sram_clock_lead)}]
    dict set sram_buffers $inst_name [move_clock_buffer $inst_name $entry $error $net_arrivals]
  }
}
dict for {inst_name entry} $sram_buffers {
  puts "SRAM $inst_name on [lindex $entry 1] through [lindex $entry 0]"
}
detailed_placement
estimate_parasitics -placement

# SRAM lead over the registers
set insertion_slow [mean_clock_arrival clk slow]
set insertion_fast [mean_clock_arrival clk fast]
dict for {inst_name pins} $sram_clocks {
  foreach entry $pins {
    set pin "$inst_name/[lindex $entry 0]"
    puts [format "SRAM clock lead %s: slow %.1f ps, fast %.1f ps" $pin \
      [expr {$insertion_slow - [clock_arrival $pin slow]}] [expr {$insertion_fast - [clock_arrival $pin fast]}]]
  }
}
report_clock_skew
puts [format "register insertion delay: slow %.1f ps, fast %.1f ps" $insertion_slow $insertion_fast]
write_db $results/3_1_cts.odb

# Setup, then hold with a margin
repair_design
repair_timing -setup -setup_margin 0
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
detailed_placement
check_placement -verbose
puts "hold buffers: $hold_buffers"

write_db $results/3_cts.odb

# Reports
estimate_parasitics -placement
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
report_slack_summary
report_clock_skew
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $results/3_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $results/3_cts_hold.rpt
report_design_area
