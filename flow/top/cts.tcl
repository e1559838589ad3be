# Top clock tree and repair at both corners

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(LQP_RESULTS)
set slice_views $::env(LQP_SLICE_VIEWS)
source $flow_dir/slice/settings.tcl
source $flow_dir/top/settings.tcl
read_top_views {slow fast}
set_thread_count 4

read_db $results/2_place.odb
read_sdc $::env(LQP_SDC)
set_stage_rules $top_signal_layers $top_clock_layers
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M4

set block [ord::get_db_block]

# How much later a slice's own registers are clocked than the top's, in ps
# With two corners loaded the clk pin's slew is the slow one, which puts the view's insertion
# at the fast corner a few ps high.
proc slice_clock_error {name corner} {
  set slew [get_property [get_pins $name/clk] slew_max]
  set inside [expr {[mean_arrival $name/clk $corner] + [view_insertion $corner $slew]}]
  return [expr {$inside - [mean_clock_arrival clk $corner]}]
}

proc report_slice_clocks {} {
  global sram_clocks sram_clock_lead
  foreach corner {slow fast} {
    set registers [mean_clock_arrival clk $corner]
    puts [format "top register insertion at %s: %.1f ps" $corner $registers]
    foreach index {0 1 2 3} {
      set name u_slice$index
      set arrival [mean_arrival $name/clk $corner]
      set slew [get_property [get_pins $name/clk] slew_max]
      puts [format "%s/clk at %s: %.1f ps, view insertion %.1f ps, slice registers %+.1f ps from the top's" \
        $name $corner $arrival [view_insertion $corner $slew] [slice_clock_error $name $corner]]
    }
    foreach name [dict keys $sram_clocks] {
      if {[[[[ord::get_db_block] findInst $name] findITerm clk] getNet] eq "NULL"} {
        continue
      }
      puts [format "rate SRAM lead %s at %s: %.1f ps" $name $corner [expr {$registers - [mean_arrival $name/clk $corner]}]]
    }
  }
}

# Rate SRAM clock pins off their net
# As in the slice, the tree builder would clock the SRAMs on a macro tree of their own, far
# ahead of the registers, so they are hung on the register tree once it stands. The slices
# stay on the net, because the tree builder brings them in early by the clock tree paths of
# their views. It goes by the longest path, so they come out up to 54 ps too early.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $rate_master} {
    continue
  }
  set iterm [$inst findITerm clk]
  dict set sram_clocks [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
puts "rate SRAM clock pins taken off: [dict size $sram_clocks]"

# Register and slice tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew 40 -max_sink_slew 70
set_propagated_clock [all_clocks]

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(LQP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slice_clocks
write_db $results/3_1_tree.odb

# Tree nets and their arrivals, from the clock port down through the tree buffers
set tree_nets [clock_tree_nets clk]
set net_arrivals {}
dict for {name driver} $tree_nets {
  dict set net_arrivals $name [mean_arrival $driver slow]
}

# Slices that the tree builder left off their mark are moved to a tree net of the arrival
# they need, through a buffer of their own. The first pick assumes 40 ps for that buffer.
# Nets are judged by their distance from the slice's clk pin on its north edge. Judged from
# the slice's middle, u_slice0 took a net that ran down the first channel into the south
# strip, and its registers came out 40 ps after the other slices' once routed.
set slice_clock_tolerance 10.0
set slice_buffers {}
foreach index {0 1 2 3} {
  set name u_slice$index
  set error [slice_clock_error $name slow]
  if {abs($error) < $slice_clock_tolerance} {
    continue
  }
  set pin [[$block findInst $name] findITerm clk]
  set wanted [expr {[mean_arrival $name/clk slow] - $error - 40.0}]
  set net [nearest_tree_net [$block findInst $name] $wanted $net_arrivals clk]
  $pin disconnect
  $pin connect [$block findNet $net]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list $name/clk] \
    -buffer_name slice_clock_buffer -net_name slice_clock_net
  dict set slice_buffers $name [list [clock_driver $name/clk] $net]
}

# Rate SRAM clock buffers on the tree, each aimed at the lead over the registers
set register_arrival [mean_clock_arrival clk slow]
set sram_buffers {}
dict for {name net} $sram_clocks {
  set inst [$block findInst $name]
  set net [nearest_tree_net $inst [expr {$register_arrival - $sram_clock_lead - 60.0}] $net_arrivals]
  [$inst findITerm clk] connect [$block findNet $net]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list $name/clk] \
    -buffer_name sram_clock_buffer -net_name sram_clock_net
  dict set sram_buffers $name [list [clock_driver $name/clk] $net]
}

# Move each added buffer up or down the tree by the error measured, and take back a move
# that leaves the sink further off
proc sink_clock_error {name} {
  global slice_buffers sram_clock_lead
  if {[dict exists $slice_buffers $name]} {
    return [slice_clock_error $name slow]
  }
  return [expr {[mean_arrival $name/clk slow] - ([mean_clock_arrival clk slow] - $sram_clock_lead)}]
}

set sink_buffers [dict merge $sram_buffers $slice_buffers]
foreach round {1 2 3} {
  estimate_parasitics -placement
  set errors {}
  set moved {}
  dict for {name entry} $sink_buffers {
    set error [sink_clock_error $name]
    dict set errors $name $error
    set pin [expr {[dict exists $slice_buffers $name] ? "clk" : ""}]
    dict set moved $name [move_clock_buffer $name $entry $error $net_arrivals $pin]
  }
  estimate_parasitics -placement
  dict for {name entry} $moved {
    if {$entry eq [dict get $sink_buffers $name]} {
      continue
    }
    if {abs([sink_clock_error $name]) < abs([dict get $errors $name])} {
      dict set sink_buffers $name $entry
    } else {
      lassign [dict get $sink_buffers $name] buffer net
      set input [[$block findInst $buffer] findITerm A]
      $input disconnect
      $input connect [$block findNet $net]
    }
  }
}
dict for {name entry} $sink_buffers {
  puts "$name/clk on [lindex $entry 1] through [lindex $entry 0]"
}
detailed_placement
estimate_parasitics -placement
report_slice_clocks
report_clock_skew
write_db $results/3_2_tree.odb

# Setup, then hold with a margin
set top_setup_margin 5
repair_design
repair_timing -setup -setup_margin $top_setup_margin
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
puts "hold buffers: [expr {[llength [$block getInsts]] - $cells_before_hold}]"
detailed_placement
check_placement -verbose

write_db $results/3_cts.odb

# Reports
estimate_parasitics -placement
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
report_slack_summary
report_slice_clocks
report_clock_skew
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $results/3_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $results/3_cts_hold.rpt
report_design_area
