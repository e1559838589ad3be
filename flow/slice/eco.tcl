# Last timing and hold repairs on the routed slice

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(LQP_RESULTS)
source $flow_dir/slice/settings.tcl
read_corner_views {slow fast}
set_thread_count 4

read_db $results/4_route.odb
set ::clock_tree_built 1
set_stage_rules $signal_layers $clock_layers

# Flavour swaps along the worst paths, nearest the endpoint first. A swap keeps the cell's
# layout, and one that gains nothing, or leaves the gate less than the guard on the other
# check, is taken back. Each kept swap is added to flavour_swaps.
set flavour_swaps {}
proc swap_flavours {check target guard steps} {
  global flavour_swaps
  set block [ord::get_db_block]
  set other [dict get {max slack_min min slack_max} $check]
  set own [dict get {max slack_max min slack_min} $check]
  set swapped 0
  foreach path [find_timing_paths -path_delay $check -group_path_count 200 -endpoint_path_count 1 -slack_max $target] {
    set endpoint [get_property $path endpoint]
    foreach round {1 2} {
      foreach point [lreverse [get_property $path points]] {
        if {[get_property $endpoint $own] >= $target} {
          break
        }
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
          continue
        }
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
          continue
        }
        set old_master [$inst getMaster]
        if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$old_master getName] -> base flavour]} {
          continue
        }
        if {![dict exists $steps $flavour]} {
          continue
        }
        set master [[ord::get_db] findMaster $base[dict get $steps $flavour]]
        if {$master eq "NULL"} {
          continue
        }
        set before [get_property $endpoint $own]
        $inst swapMaster $master
        if {[get_property $pin $other] < $guard || [get_property $endpoint $own] <= $before} {
          $inst swapMaster $old_master
        } else {
          incr swapped
          lappend flavour_swaps [$inst getName] [$master getName]
        }
      }
    }
    if {[get_property $endpoint $own] < $target} {
      puts [format "%s miss left at %s: %.2f ps" [dict get {max setup min hold} $check] \
        [get_full_name $endpoint] [get_property $endpoint $own]]
    }
  }
  return $swapped
}
proc slow_hold_paths {target guard} {
  return [swap_flavours min $target $guard {SL L L R}]
}
proc speed_setup_paths {target guard} {
  return [swap_flavours max $target $guard {R L L SL}]
}

# Timing on the routed stage's extracted wires
read_extracted_wires $results/4_route.spef
report_slack_summary

# Repairs on the extracted wires
# Repair only mends hold here, with no margin. With the margin of the tree stage it added
# about 900 buffers for 21 ends that already met hold. Setup repair is left out, because at
# global route it gained nothing on the misses that remained.
set block [ord::get_db_block]
set pins_before [net_pins $block]
global_route -start_incremental
repair_timing -hold -hold_margin 0

# Input register misses that repair leaves
# Repair stops a few ps short on some registers behind the input pins at FF, where the
# register hangs on a late leaf of the tree, because its buffers cost those paths more setup
# at SS than they have. Such a path first gets one SLVT buffer, which gains about 8 ps of
# hold at FF for about 18 ps of setup at SS, on the input pin nearest its end that has the
# room. Its gates are then moved to slower threshold flavours, nearest the register first,
# which keeps the cells and the wiring. A step that gains no hold, or leaves less than the
# guard of setup slack, is taken back. The target of 4 ps covers the change from these
# estimates to the extracted wires.
set hold_fix_buffer BUFx2_ASAP7_75t_SL
set hold_fix_room 20
set slack_guard 2
set hold_target 4
set hold_buffers 0
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_target] {
  set endpoint [get_property $path endpoint]
  foreach point [lreverse [get_property $path points]] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
      continue
    }
    if {[get_property $pin slack_max] < $hold_fix_room} {
      continue
    }
    set hold_before [get_property $endpoint slack_min]
    insert_buffer -buffer_cell $hold_fix_buffer -load_pins [list [get_full_name $pin]] \
      -buffer_name hold_fix_buffer -net_name hold_fix_net
    if {[get_property $endpoint slack_max] < $slack_guard || [get_property $endpoint slack_min] <= $hold_before} {
      remove_buffers [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
    } else {
      incr hold_buffers
    }
    break
  }
}
puts "hold buffers at input registers: $hold_buffers"

# Slower flavours on the paths still short
puts "gates moved to a slower flavour: [slow_hold_paths $hold_target $slack_guard]"

# Setup misses that the hold buffers leave
# The hold buffers of repair can take the last few ps of setup from an input register path.
# Its gates then move to a faster flavour, nearest the register first, where their hold
# slack keeps the guard. The target allows for the estimates as the hold target does.
puts "gates moved to a faster flavour: [speed_setup_paths 3 $slack_guard]"

# Test-control trees, which sign-off judges for slew although both modes hold them constant
# (the final revision's counter flops read 364 ps against 320 ps at their scan enables)
set resized_nets [size_test_control_drivers $block {scan_en test_mode}]
read_sdc $::env(LQP_SDC)
set_propagated_clock [all_clocks]

detailed_placement
global_route -end_incremental

puts "nets touched by the repair: [unroute_touched_nets $block $pins_before]"
foreach net $resized_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route what the repair changed, then clear the router's markers
detailed_route -output_drc $results/5_eco_drc.rpt -verbose 1
write_db $results/5_eco.odb

# Timing of the result, after the write because extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_eco.spef
read_extracted_wires $results/5_eco.spef

# Last flavour swaps on the extracted wires
# The routing of the ECO moves some ends by a few ps. Swaps need no wiring, so a last round
# runs here on the extracted wires, and the fill stage makes the same swaps in the database.
# The faster flavours keep no hold guard in this round. On the last two slices this
# estimate read hold at FF 0.6 to 2.5 ps worse than sign-off, and with a guard of 1 ps one
# input register path (fq_data[2]) kept a setup miss of 1.4 ps at sign-off.
set flavour_swaps {}
puts "gates moved to a slower flavour on extracted wires: [slow_hold_paths 1 1]"
puts "gates moved to a faster flavour on extracted wires: [speed_setup_paths 1 0]"
set swap_file [open $results/5_eco_swaps.txt w]
foreach {name master} $flavour_swaps {
  puts $swap_file [list $name $master]
}
close $swap_file
report_slack_summary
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
