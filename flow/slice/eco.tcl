# Last timing and hold repairs on the routed slice

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(LQP_RESULTS)
source $flow_dir/slice/settings.tcl
read_corner_views {slow fast}
set_thread_count 4

read_db $results/4_route.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Pins and places of every net, to find the nets that the repair touches
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    set places {}
    foreach iterm [$net getITerms] {
      lappend places [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
    }
    dict set pins [$net getName] $places
  }
  return $pins
}

# Timing on the routed stage's extracted wires, with the port budgets taken again from them
foreach corner {slow fast} {
  read_spef -corner $corner $results/4_route.spef
}
read_sdc $::env(LQP_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Repairs on the extracted wires
# Only hold misses are repaired here, with no margin. With the margin of the tree stage this
# repair added about 900 buffers for 21 ends that already met hold. Setup is left alone,
# because the repair at global route gained nothing on the misses that remain.
set block [ord::get_db_block]
set pins_before [net_pins $block]
global_route -start_incremental
repair_timing -hold -hold_margin 0
detailed_placement
global_route -end_incremental

set touched 0
dict for {name places} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $places} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "nets touched by the repair: $touched"

# Route what the repair changed, then clear the router's markers
detailed_route -output_drc $results/5_eco_drc.rpt -verbose 1
write_db $results/5_eco.odb

# Timing of the result, after the write because extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_eco.spef
}
read_sdc $::env(LQP_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $results/5_eco_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $results/5_eco_hold.rpt
report_design_area

# Tree on extracted wires
foreach corner {slow fast} {
  set insertion [mean_clock_arrival clk $corner]
  puts [format "register insertion delay at %s: %.1f ps" $corner $insertion]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name $sram_clock_pins {
      if {[$inst findITerm $name] eq "NULL"} {
        continue
      }
      set pin "[$inst getName]/$name"
      puts [format "SRAM clock lead %s at %s: %.1f ps" $pin $corner [expr {$insertion - [clock_arrival $pin $corner]}]]
    }
  }
}
report_clock_skew
