# Static IR drop of the floorplanned top

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(LQP_RESULTS)
source $flow_dir/platform.tcl
source $flow_dir/slice/settings.tcl
source $flow_dir/top/settings.tcl
set_thread_count 4

read_slice_abstract
read_db $results/1_floorplan.odb
read_sdc $::env(LQP_SDC)
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance. We give them the 0.4 ohm a square that sign-off
# uses, which is a little above the extraction rules' values.
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2

# Powers in watts at 0.63 V. A slice draws 9% more current than at its sign-off power at 0.7 V
# (86.7 mW), which leaves room for the final revision's logic, and a rate SRAM about what
# sign-off counts for it (Liberty's power and 5 mW).
set block [ord::get_db_block]
set slice_power 0.085
set rate_power 0.007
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

# Worst drop of each group, from the pins' voltages; the top's cells draw nothing before placement
set limit_pct 2.5
set failed 0
foreach net_name {VDD VSS} {
  set data [open $results/ir_$net_name.csv]
  gets $data
  array unset worst
  while {[gets $data line] >= 0} {
    lassign [split $line ,] name - - x y voltage
    set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
    if {[regexp {^u_slice\d$} $name]} {
      set group $name
    } elseif {[string match {u_rate_unit.g_bank*u_macro} $name]} {
      set group rate_srams
    } else {
      set group cells
    }
    if {![info exists worst($group)] || $drop > [lindex $worst($group) 0]} {
      set worst($group) [list $drop $x $y]
    }
  }
  close $data
  foreach group [lsort [array names worst]] {
    lassign $worst($group) drop x y
    set pct [expr {100.0 * $drop / $volts}]
    puts [format "ir: %s %-10s %5.1f mV %5.2f%% at (%s, %s)" $net_name $group [expr {1000 * $drop}] $pct $x $y]
    if {$pct > $limit_pct} {
      incr failed
    }
  }
}
if {$failed > 0} {
  puts "ir: $failed groups over $limit_pct%"
  exit 1
}
