# Floorplan, scan and threshold check of a placed or routed slice or top

set check_dir [file dirname [file normalize [info script]]]
set flow_dir [file dirname $check_dir]
set level $::env(LQP_LEVEL)
set routed [expr {[info exists ::env(LQP_STAGE)] && $::env(LQP_STAGE) eq "routed"}]
set failures 0
set checked 0

proc item {name passed detail} {
  global failures checked
  incr checked
  if {$passed} {
    puts [format "PASS  %-28s %s" $name $detail]
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr failures
  }
}

# A check that stops with a Tcl error counts as failed
proc run_check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    item $name 0 "could not run: $message"
  }
}

if {[catch {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach ram {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64} {
    read_lef $platform_dir/lef/$ram.lef
  }
  if {$level eq "top"} {
    read_lef $::env(LQP_SLICE_LEF)
  }
  read_def $::env(LQP_DEF)
  source $flow_dir/slice/settings.tcl
  if {$level eq "top"} {
    source $flow_dir/top/settings.tcl
  }
  source $flow_dir/pins.tcl
  source $flow_dir/scan/trace.tcl
} message]} {
  puts "FAIL  setup                        $message"
  exit 1
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# Instances by kind
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![string match FILLER* [[$inst getMaster] getName]] && ![string match DECAP* [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}
proc insts_of {master_name} {
  global macros
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Side of a macro that its signal pins face, from where they sit in the placed outline
proc pin_side {inst} {
  set box [$inst getBBox]
  set left 0
  set right 0
  foreach term [$inst getITerms] {
    if {[$term isSpecial] || [[$term getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$term getAvgXY] found x y
    if {!$found} {
      continue
    }
    if {$x - [$box xMin] < [$box xMax] - $x} {
      incr left
    } else {
      incr right
    }
  }
  return [expr {$left > $right ? "west" : "east"}]
}

# Utilization: standard cells, taps included, over the core less the macros
run_check utilization {
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set macro_area 0.0
  foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set percent [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  if {$level eq "slice"} {
    item utilization [expr {$percent <= $utilization_limit}] \
      [format "%.1f%% (target %d%%, limit %d%%)" $percent $utilization_target $utilization_limit]
    if {$routed} {
      # A point either way: the final revision's 8% more logic must still fit under the limit
      # (51% x 1.08 = 55%), and the outline moves in whole rows of about 0.2 points each.
      set tolerance 1.0
      item routed-utilization [expr {abs($percent - $utilization_target) <= $tolerance}] \
        [format "%.1f%% with the clock tree and repairs (target %d%% within %.1f)" $percent $utilization_target $tolerance]
    }
  } else {
    item utilization [expr {$percent <= $top_utilization_limit}] \
      [format "%.1f%% (limit %d%%)" $percent $top_utilization_limit]
  }
}

# Threshold mix: every standard cell but fill, decap and taps, so buffers, clock tree and tie
# cells count
run_check vt-mix {
  set slvt_limit 32
  set flavours [dict create R 0 L 0 SL 0]
  foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      set flavour other
    }
    dict incr flavours $flavour
  }
  set counted [tcl::mathop::+ {*}[dict values $flavours]]
  set percent [expr {$counted ? 100.0 * [dict get $flavours SL] / $counted : 100.0}]
  item slvt-share [expr {$counted > 0 && $percent <= $slvt_limit}] \
    [format "%.1f%% SLVT of %d cells (LVT %d, RVT %d, other %d), limit %d%%" $percent $counted \
      [dict get $flavours L] [dict get $flavours R] [expr {[dict exists $flavours other] ? [dict get $flavours other] : 0}] $slvt_limit]
}

proc rect_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlap {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Placed size against the specification's about 110,000 placed cells, which the design plan
# splits as about 24,000 a slice and 14,000 for the top's own logic, with 10% for "about".
# Fill, decap and taps are left out. Hold buffers are counted by where their chain ends,
# because hold repair makes most of the growth after synthesis.
proc hold_chain_ends {inst depth} {
  set ends {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      set load [$sink getInst]
      if {$load eq $inst} {
        continue
      }
      if {[string match hold* [$load getName]] && $depth < 20} {
        lappend ends {*}[hold_chain_ends $load [expr {$depth + 1}]]
      } elseif {[[$load getMaster] isBlock]} {
        lappend ends macro
      } elseif {[[$sink getMTerm] getName] eq "SI"} {
        lappend ends scan
      } else {
        lappend ends logic
      }
    }
  }
  return [lsort -unique $ends]
}

if {$routed} {
  run_check placed-size {
    set planned [expr {$level eq "slice" ? 24000 : 14000}]
    set placed 0
    set hold [dict create macro 0 scan 0 logic 0 mixed 0]
    foreach inst $cells {
      if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        continue
      }
      incr placed
      if {[string match hold* [$inst getName]]} {
        set ends [hold_chain_ends $inst 0]
        dict incr hold [expr {[llength $ends] == 1 ? $ends : "mixed"}]
      }
    }
    item placed-size [expr {$placed <= 1.1 * $planned}] \
      [format "%d cells, planned about %d; hold buffers ending at macro pins %d, scan SI pins %d, other logic %d, several %d" \
        $placed $planned [dict get $hold macro] [dict get $hold scan] [dict get $hold logic] [dict get $hold mixed]]
  }
}

# Macros inside the core, apart, and cells clear of their halos
run_check keep-outs {
  set outside {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend outside [$inst getName]
    }
  }
  item macros-in-core [expr {[llength $outside] == 0}] "[llength $macros] macros, [llength $outside] outside the core [join $outside {, }]"
  set overlaps 0
  foreach first $macros {
    foreach second $macros {
      if {$first ne $second && [overlap [rect_of $first] [rect_of $second]]} {
        incr overlaps
      }
    }
  }
  item macro-overlaps [expr {$overlaps == 0}] "[expr {$overlaps / 2}] pairs"
  set halo [expr {int($macro_halo * $dbu) - 1}]
  set intruders 0
  foreach inst $macros {
    set box [$inst getBBox]
    set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach cell $cells {
      if {[$cell isPlaced] && [overlap [rect_of $cell] $keep_out]} {
        incr intruders
      }
    }
  }
  item halo-keep-out [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"
}

# Routing layers as the flow sets them, and no signal wire above them
run_check layers {
  set top_signal [lindex [split $signal_layers -] 1]
  if {$level eq "top"} {
    set top_signal [lindex [split $top_signal_layers -] 1]
    set wanted_signal M7
  } else {
    set wanted_signal M6
  }
  item signal-layers [expr {$top_signal eq $wanted_signal}] "flow routes signals up to $top_signal, limit $wanted_signal"
  set highest [[[ord::get_db_tech] findLayer $wanted_signal] getRoutingLevel]
  set above 0
  set wired 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr wired
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      if {[[$decoder getLayer] getRoutingLevel] > $highest} {
        incr above
      }
    }
  }
  item signal-wires [expr {$above == 0}] "$above signal wire points above $wanted_signal"
  if {$routed} {
    item routed-nets [expr {$wired > 0}] "$wired signal nets with wires"
  }
  set pin_layers {}
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
          lappend supply_layers $layer
        } else {
          lappend pin_layers $layer
        }
      }
    }
  }
  item signal-pin-layer [expr {[lsort -unique $pin_layers] eq $pin_layer}] "pins on [lsort -unique $pin_layers]"
  if {$level eq "slice"} {
    item supply-pin-layer [expr {[lsort -unique $supply_layers] eq $supply_pin_layer}] "supply pins on [lsort -unique $supply_layers]"
  } else {
    set grid_layers {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            if {![$box isVia]} {
              lappend grid_layers [[$box getTechLayer] getName]
            }
          }
        }
      }
    }
    set grid_layers [lsort -unique $grid_layers]
    # M8 and M9 carry the mesh. M7 holds only the narrow straps under M9 that join it to M6.
    item mesh-layers [expr {"M8" in $grid_layers && "M9" in $grid_layers}] "supply wires on $grid_layers"
  }
}

# Pins on their edges, in order, on one layer
proc edge_of {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list [list [expr {$y - [$die yMin]}] south] [list [expr {[$die yMax] - $y}] north] \
    [list [expr {$x - [$die xMin]}] west] [list [expr {[$die xMax] - $x}] east]]
  return [lindex [lsort -integer -index 0 $gaps] 0 1]
}
proc pin_x {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc check_row {label names edge uniform} {
  global block
  set wrong_edge 0
  set placed {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {[edge_of $bterm] ne $edge} {
      incr wrong_edge
    }
    lappend placed [list [pin_x $bterm] $name]
  }
  item "$label-edge" [expr {$wrong_edge == 0}] "[llength $names] pins, $wrong_edge off the $edge edge"
  set by_x {}
  foreach pair [lsort -integer -index 0 $placed] {
    lappend by_x [lindex $pair 1]
  }
  set out_of_order 0
  foreach want $names got $by_x {
    if {$want ne $got} {
      incr out_of_order
    }
  }
  item "$label-order" [expr {$out_of_order == 0}] "$out_of_order pins out of order"
  if {$uniform} {
    set xs [lsort -integer [lmap pair $placed {lindex $pair 0}]]
    set steps {}
    for {set index 1} {$index < [llength $xs]} {incr index} {
      lappend steps [expr {[lindex $xs $index] - [lindex $xs [expr {$index - 1}]]}]
    }
    set spread [expr {[um [tcl::mathfunc::max {*}$steps]] - [um [tcl::mathfunc::min {*}$steps]]}]
    item "$label-pitch" [expr {$spread <= 0.049}] [format "steps vary by %.3f um" $spread]
  }
}
run_check pins {
  if {$level eq "slice"} {
    set rows [list [port_names $north_pins] [port_names $south_pins]]
    check_row north-pins [lindex $rows 0] north 0
    check_row south-pins [lindex $rows 1] south 0
  } else {
    set rows [list [port_names $top_north_pins] [south_pin_order]]
    check_row north-pins [lindex $rows 0] north 0
    check_row south-pins [lindex $rows 1] south 1
  }
  set listed [concat {*}$rows]
  set unlisted {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
      lappend unlisted [$bterm getName]
    }
  }
  item pin-rows [expr {[llength $unlisted] == 0}] "[llength $unlisted] signal pins outside both rows [lrange $unlisted 0 9]"
}

# Macro places and orientations
run_check macros {
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  if {$level eq "slice"} {
    set facing 0
    set rams [concat [insts_of $map_master] [insts_of $pq_master]]
    foreach inst [insts_of $map_master] {
      set box [$inst getBBox]
      set side [pin_side $inst]
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      if {($middle < $centre_x && $side ne "east") || ($middle > $centre_x && $side ne "west")} {
        incr facing
      }
      if {[$box xMin] != [$core xMin] && [$box xMax] != [$core xMax]} {
        incr facing
      }
    }
    item map-sram-orientation [expr {$facing == 0 && [llength [insts_of $map_master]] == 4}] \
      "[llength [insts_of $map_master]] map SRAMs against the side edges, $facing facing away from the centre"
    set pairs 0
    set pq [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [insts_of $pq_master]]
    foreach {west east} $pq {
      if {[pin_side $west] eq "east" && [pin_side $east] eq "west"} {
        incr pairs
      }
    }
    set north_half 1
    foreach inst $pq {
      if {[[$inst getBBox] yMin] < ([$die yMin] + [$die yMax]) / 2} {
        set north_half 0
      }
    }
    item pq-sram-orientation [expr {$pairs == 2 && $north_half}] "$pairs of 2 pairs facing each other, north half: $north_half"
  } else {
    set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [insts_of lqp_slice]]
    set names [lmap inst $slices {$inst getName}]
    item slice-row [expr {$names eq {u_slice0 u_slice1 u_slice2 u_slice3}}] "west to east: $names"
    set rows {}
    set orients {}
    foreach inst $slices {
      lappend rows [um [[$inst getBBox] yMin]]
      lappend orients [$inst getOrient]
    }
    item slice-orientation [expr {[lsort -unique $orients] eq "R0"}] "orientations [lsort -unique $orients]"
    set strip [lindex [lsort -real $rows] 0]
    item south-strip [expr {[llength [lsort -unique $rows]] == 1 && abs($strip - $south_strip) <= 1.0}] \
      [format "slices at y = %.2f um, strip %.1f um" $strip $south_strip]
    set widest 0.0
    for {set index 1} {$index < [llength $slices]} {incr index} {
      set gap [um [expr {[[[lindex $slices $index] getBBox] xMin] - [[[lindex $slices [expr {$index - 1}]] getBBox] xMax]}]]
      set widest [expr {max($widest, $gap)}]
    }
    item slice-channels [expr {$widest <= $max_channel && $widest > 0}] [format "widest channel %.2f um, limit %.1f" $widest $max_channel]
    set north_room [expr {[um [$die yMax]] - [um [[[lindex $slices 0] getBBox] yMax]]}]
    item north-strip [expr {abs($north_room - $north_strip) <= 1.0}] [format "%.1f um above the slices" $north_room]
    set rate [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [insts_of fakeram_256x64]]
    set good 0
    if {[llength $rate] == 2} {
      lassign $rate west east
      set good [expr {[$west getOrient] in {R0 MY} && [$east getOrient] in {R0 MY} \
        && [pin_side $west] eq "east" && [pin_side $east] eq "west"}]
      foreach inst $rate {
        if {[[$inst getBBox] yMin] < [[[lindex $slices 0] getBBox] yMax]} {
          set good 0
        }
      }
    }
    item rate-sram-orientation $good "[llength $rate] rate SRAMs in the north strip, pins facing the logic between them"
  }
}

# Scan chains, traced from each scan_in port

# Input and output pin of a cell with one signal input and one signal output, the buffers,
# inverters and delay cells that repair strings into a chain's links, whatever their names
set repeater_masters [dict create]
proc repeater_pins {inst} {
  global repeater_masters
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $repeater_masters $name]} {
    set signals {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend signals [list [$mterm getIoType] [$mterm getName]]
      }
    }
    set signals [lsort -index 0 $signals]
    set pins {}
    if {![$master isBlock] && [lmap signal $signals {lindex $signal 0}] eq {INPUT OUTPUT}} {
      set pins [lmap signal $signals {lindex $signal 1}]
    }
    dict set repeater_masters $name $pins
  }
  return [dict get $repeater_masters $name]
}

# Net driven by a repeater, NULL where its output is open, or empty for any other cell
proc repeater_output {inst} {
  set pins [repeater_pins $inst]
  if {![llength $pins]} {
    return ""
  }
  return [[$inst findITerm [lindex $pins 1]] getNet]
}

# The flop whose SI a net reaches through repeaters. A link of the routed top that climbs from
# the south strip to the north strip carries as many as 36 of them, so the walk is bounded by the
# nets it has seen and not by a depth.
proc scan_successor {net} {
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SI"} {
        return $inst
      }
      set output [repeater_output $inst]
      if {$output ne "" && $output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return ""
}

# Output ports that a net reaches through repeaters, and the other pins it loads
proc buffered_loads {net} {
  set ports {}
  set pins {}
  set nets [lsearch -all -inline -not -exact [list $net] NULL]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set output [repeater_output $inst]
      if {$output eq ""} {
        lappend pins "[$inst getName]/[[$term getMTerm] getName]"
      } elseif {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return [list $ports $pins]
}

# Input port that drives a net through repeaters, or empty
proc buffered_source {net} {
  set seen [dict create]
  while {$net ne "NULL" && ![dict exists $seen $net]} {
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set pins [repeater_pins [$driver getInst]]
    if {![llength $pins]} {
      return ""
    }
    set net [[[$driver getInst] findITerm [lindex $pins 0]] getNet]
  }
  return ""
}

run_check scan {
  set unswapped 0
  set scan_flops 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx} $master]} {
      incr unswapped
    }
    if {[string match SDFH* $master]} {
      incr scan_flops
    }
  }
  item scan-flops [expr {$unswapped == 0 && $scan_flops > 0}] "$scan_flops scan flops, $unswapped plain DFFHQN left"
  set chains {}
  set chained 0
  set mixed 0
  set bad_end 0
  set lengths {}
  set strays 0
  foreach bterm [$block getBTerms] {
    if {![string match "scan_in\\\[*" [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last ""
    set visited [dict create]
    while {1} {
      set next [scan_successor $net]
      if {$next eq "" || [dict exists $visited [$next getName]]} {
        break
      }
      dict set visited [$next getName] 1
      incr length
      lappend clocks [clock_port [$next findITerm CLK]]
      set last $next
      set net [[$next findITerm QN] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    if {$length == 0} {
      lassign [buffered_loads $net] ports pins
      if {![llength [lsearch -all -inline -glob $pins */scan_in*]]} {
        puts "[$bterm getName] reaches no scan flop and no slice chain"
      }
      continue
    }
    lappend lengths $length
    incr chained $length
    if {[llength [lsort -unique $clocks]] > 1} {
      incr mixed
    }
    dict incr chains [lindex $clocks 0]
    if {[feeds_only_flops $last $sync_first_stage]} {
      incr bad_end
    }
    lassign [buffered_loads $net] ports pins
    set outputs [lsearch -all -inline $ports scan_out*]
    if {$outputs ne [list [string map {scan_in scan_out} [$bterm getName]]]} {
      incr strays
      puts "[$bterm getName] ends after $length flops at [$last getName] ([[$last getMaster] getName]),\
        which reaches [expr {[llength $outputs] ? [join $outputs {, }] : {no scan_out port}}]"
    }
  }
  if {$level eq "slice"} {
    set wanted [dict create clk $scan_chains]
  } else {
    set wanted [dict create {*}$top_scan_domains]
  }
  item chain-count [expr {$chains eq $wanted}] "chains by clock: $chains, wanted $wanted"
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  item chain-length [expr {$longest <= $chain_limit && $longest > 0}] "longest $longest flops, limit $chain_limit"
  item chained-flops [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on chains"
  item chain-clocks [expr {$mixed == 0}] "$mixed chains mix clocks"
  item chain-ends [expr {$bad_end == 0}] "$bad_end chains end on a synchronizer's first stage"
  item chain-outputs [expr {$strays == 0}] "$strays of [llength $lengths] chains miss their own scan_out port"

  # A slice's chains must pass the top from a scan_in port to the scan_out port of the same
  # index, with nothing but buffers between, so that no chain runs on into the top or another slice.
  if {$level eq "top"} {
    set through 0
    set leaving {}
    foreach inst [insts_of lqp_slice] {
      foreach input [$inst getITerms] {
        set pin [[$input getMTerm] getName]
        if {![string match "scan_in\\\[*" $pin]} {
          continue
        }
        set entry [buffered_source [$input getNet]]
        set output [$inst findITerm [string map {scan_in scan_out} $pin]]
        lassign [buffered_loads [$output getNet]] ports pins
        if {$entry ne "" && [llength $pins] == 0 && $ports eq [list [string map {scan_in scan_out} $entry]]} {
          incr through
        } else {
          lappend leaving "[$inst getName]/$pin"
        }
      }
    }
    set slice_chains [expr {4 * $scan_chains}]
    item slice-chains [expr {$through == $slice_chains && [llength $leaving] == 0}] \
      "$through of $slice_chains slice chains from scan_in to scan_out ports [lrange $leaving 0 3]"
  }
  set fanout [llength [[$block findNet scan_en] getITerms]]
  item scan-enable-tree [expr {$fanout <= 64}] "scan_en port drives $fanout pins"
}

puts "$checked items, $failures failed"
exit [expr {$failures > 0}]
