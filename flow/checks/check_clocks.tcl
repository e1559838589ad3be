# Clock arrival at the registers on port paths, one corner a session

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LQP_LEVEL)
set corner $::env(LQP_CORNER)
set results $::env(LQP_RESULTS)
set slice_views $::env(LQP_SLICE_VIEWS)
set failures 0
set checked 0

proc item {name passed detail} {
  global failures checked
  incr checked
  puts [format "%s  %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

if {[catch {
  source $flow_dir/slice/settings.tcl
  read_corner_views [list $corner]
  if {$level eq "top"} {
    read_liberty -corner $corner $slice_views/lqp_slice_$corner.lib
  }
  read_db $results/final.odb
  read_spef $results/final.spef

  # The slice is timed as its views were written, without a driver on its ports, so that its
  # arrivals count from the clk pin as the view's insertion does.
  if {$level eq "slice"} {
    set ::env(LQP_TIMING_VIEW) 1
  }
  set ::clock_tree_built 1
  read_sdc $::env(LQP_SDC)
  set_propagated_clock [all_clocks]
} message]} {
  puts "FAIL  setup                              $message"
  exit 1
}

# Sign-off's port-skew bar for ASAP7, 5% of the clk period (55.6 ps at 1,111 ps)
set limit [expr {0.05 * [get_property [get_clocks clk] period]}]

# Registers reached from nets through logic, forward (fanout) or back (fanin). Macros and
# clock gates end a walk without counting.
proc walk_registers {nets side} {
  set found {}
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach term [$net getITerms] {
      if {($side eq "fanout" && ![$term isInputSignal]) || ($side eq "fanin" && ![$term isOutputSignal])} {
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master findMTerm CLK] ne "NULL"} {
        if {![string match ICG* [$master getName]] && [[$term getMTerm] getName] ne "CLK"} {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next ne "NULL" && (($side eq "fanout" && [$other isOutputSignal]) || ($side eq "fanin" && [$other isInputSignal]))} {
          lappend nets $next
        }
      }
    }
  }
  return [dict keys $found]
}

# Clock arrivals of the registers of a walk, those on other clocks left out
proc port_registers {nets side} {
  global corner
  set arrivals {}
  foreach name [walk_registers $nets $side] {
    set arrival [mean_arrival $name/CLK $corner]
    if {$arrival ne ""} {
      dict set arrivals $name $arrival
    }
  }
  return $arrivals
}

# Least, mean and greatest of a dict of arrivals
proc spread {arrivals} {
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Nets of the data ports or pins, from {name direction net} triples, by bus and direction.
# Clocks, resets and the test controls carry no data across the boundary.
proc bus_nets {terms} {
  set found {}
  foreach term $terms {
    lassign $term name direction net
    set bus [regsub {\[[0-9]+\]$} $name ""]
    if {$net ne "NULL" && $bus ni {clk pclk rst_n presetn scan_en test_mode}} {
      dict lappend found [list $bus $direction] $net
    }
  }
  return $found
}

set block [ord::get_db_block]

# A check that stops with a Tcl error counts as failed
proc run_check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    item $name 0 "could not run: $message"
  }
}

# Slice: the registers at each bus against the insertion that its view gives the top.
# Without a driver the clk port has no slew, so the view is read at its first index.
if {$level eq "slice"} {
  run_check insertion/$corner {
    set insertion [view_insertion $corner 0.0]
    puts [format "%s: view insertion %.1f ps, mean of every register %.1f ps, limit %.1f ps" \
      $corner $insertion [mean_clock_arrival clk $corner] $limit]
    set ports {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] eq "SIGNAL"} {
        lappend ports [list [$bterm getName] [$bterm getIoType] [$bterm getNet]]
      }
    }
    set every {}
    dict for {key nets} [bus_nets $ports] {
      lassign $key bus direction
      set registers [port_registers $nets [expr {$direction eq "INPUT" ? "fanout" : "fanin"}]]
      if {![dict size $registers]} {
        continue
      }
      set every [dict merge $every $registers]
      lassign [spread $registers] least mean most
      item "insertion/$bus/$corner" [expr {max($most - $insertion, $insertion - $least) <= $limit}] \
        [format "%d registers, %.1f / %.1f / %.1f ps" [dict size $registers] $least $mean $most]
    }
    lassign [spread $every] least mean most
    item "insertion/ports/$corner" [expr {max($most - $insertion, $insertion - $least) <= $limit}] \
      [format "%d registers, %.1f / %.1f / %.1f ps, view %.1f ps" [dict size $every] $least $mean $most $insertion]
  }
}

# Top: each slice's registers, from its clk pin and its view, against the top's registers
# on the other side of its pins
if {$level eq "top"} {
  puts [format "%s: mean of every top register %.1f ps, limit %.1f ps" $corner [mean_clock_arrival clk $corner] $limit]
  foreach index {0 1 2 3} {
    set name u_slice$index
    run_check slice-clock/$name/$corner {
      set arrival [mean_arrival $name/clk $corner]
      set view [view_insertion $corner [get_property [get_pins $name/clk] slew_max]]
      set inside [expr {$arrival + $view}]
      set pins {}
      foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
          lappend pins [list [[$iterm getMTerm] getName] [$iterm getIoType] [$iterm getNet]]
        }
      }
      set facing {}
      dict for {key nets} [bus_nets $pins] {
        set side [expr {[lindex $key 1] eq "INPUT" ? "fanin" : "fanout"}]
        set facing [dict merge $facing [port_registers $nets $side]]
      }
      lassign [spread $facing] least mean most
      item "slice-clock/$name/$corner" [expr {abs($inside - $mean) <= $limit}] \
        [format "clk pin %.1f + view %.1f = %.1f ps, top registers %.1f ps" $arrival $view $inside $mean]

      # The port budgets across a slice's pins count from one mean arrival on both sides and keep
      # no time for an offset between them. Every top register that faces the slice is therefore
      # held to the port-skew bar, from the slice's registers (clk pin plus view) rather than from
      # the top registers' own mean.
      set worst [expr {max($most - $inside, $inside - $least)}]
      item "boundary-spread/$name/$corner" [expr {$worst <= $limit}] \
        [format "%d top registers, %.1f / %.1f / %.1f ps, %.1f ps off the slice's %.1f ps, limit %.1f ps" \
          [dict size $facing] $least $mean $most $worst $inside $limit]
    }
  }
}

puts "$checked items, $failures failed"
exit [expr {$failures > 0}]
