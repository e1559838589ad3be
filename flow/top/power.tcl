# Static IR drop of the floorplanned top

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(LQP_RESULTS)
source $flow_dir/platform.tcl
source $flow_dir/slice/settings.tcl
source $flow_dir/top/settings.tcl
set_thread_count 4

read_lef $::env(LQP_SLICE_VIEWS)/lqp_slice.lef
read_liberty $::env(LQP_SLICE_VIEWS)/lqp_slice_slow.lib
read_db $results/1_floorplan.odb
read_sdc $::env(LQP_SDC)
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, so they take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Powers in watts: each slice carries its SRAMs (4 x 9 mW, 4 x 4 mW) and 18 mW of logic
set block [ord::get_db_block]
set slice_power 0.070
set rate_power 0.005
set logic_power 0.008
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "lqp_slice"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $slice_power
  } elseif {[$master getName] eq $rate_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $rate_power
  } elseif {[$master getType] eq "CORE"} {
    lappend logic_cells [$inst getName]
  }
}
set cell_power [expr {$logic_power / [llength $logic_cells]}]
foreach name $logic_cells {
  set_pdnsim_inst_power -inst $name -power $cell_power
}

# Bumps 50 um apart for each rail, the two rails offset by half a pitch in both directions.
# A bump is a 16 um pad, fed as points every 2 um along each M9 strap of its net under it.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die xMax] / $dbu}]
set height [expr {[$die yMax] / $dbu}]
set volts 0.63
foreach net_name {VDD VSS} start {25.0 50.0} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] \
          [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
      }
    }
  }
  set source_file $results/bumps_$net_name.vsrc
  set out [open $source_file w]
  set bumps 0
  set points 0
  for {set bump_x $start} {$bump_x < $width} {set bump_x [expr {$bump_x + 50.0}]} {
    for {set bump_y $start} {$bump_y < $height} {set bump_y [expr {$bump_y + 50.0}]} {
      incr bumps
      foreach strap $straps {
        lassign $strap x low high
        if {abs($x - $bump_x) > 8.0} {
          continue
        }
        for {set y [expr {$bump_y - 8.0}]} {$y <= $bump_y + 8.0} {set y [expr {$y + 2.0}]} {
          if {$y >= $low && $y <= $high} {
            puts $out [format "%.3f, %.3f, %.3f, %.3f" $x $y $mesh_width [expr {$net_name eq "VDD" ? $volts : 0.0}]]
            incr points
          }
        }
      }
    }
  }
  close $out
  puts "ir: $net_name fed by $bumps bumps, $points points on [llength $straps] M9 straps"
  analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $results/ir_$net_name.csv \
    -error_file $results/ir_$net_name.err
}
