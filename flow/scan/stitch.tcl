# Scan chains stitched by location after the first global placement
# The caller sets scan_domains, pairs of clock port and chain count in the order of the free scan ports

set block [ord::get_db_block]
set db [ord::get_db]

source [file join [file dirname [info script]] trace.tcl]

# Driver of a scan_out net when it is constant: a tie cell, or a port buffer fed by one
proc constant_driver {net} {
  set terms [$net getITerms]
  if {[llength $terms] != 1} {
    return ""
  }
  set driver [[lindex $terms 0] getInst]
  set master [[$driver getMaster] getName]
  if {[string match TIE* $master]} {
    return $driver
  }
  if {[string match BUF* $master]} {
    set input [[$driver findITerm A] getNet]
    foreach term [$input getITerms] {
      if {[string match TIE* [[[$term getInst] getMaster] getName]]} {
        return $driver
      }
    }
  }
  return ""
}

# Free scan ports: inputs that load nothing, outputs with a constant driver
set free_inputs {}
set free_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[string match "scan_in\\\[*" $name] && [llength [$net getITerms]] == 0} {
    lappend free_inputs $name
  }
  if {[string match "scan_out\\\[*" $name] && [constant_driver $net] ne ""} {
    lappend free_outputs $name
  }
}
set free_inputs [lsort -dictionary $free_inputs]
set free_outputs [lsort -dictionary $free_outputs]
set wanted 0
foreach {clock count} $scan_domains {
  incr wanted $count
}
if {[llength $free_inputs] != $wanted || [llength $free_outputs] != $wanted} {
  error "scan: $wanted chains wanted, [llength $free_inputs] free scan_in and [llength $free_outputs] free scan_out ports"
}

# Scan flops by clock port
set flops_of [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops_of [clock_port [$inst findITerm CLK]] $inst
  }
}
foreach clock [dict keys $flops_of] {
  if {[lsearch -exact $scan_domains $clock] < 0} {
    error "scan: [llength [dict get $flops_of $clock]] flops on clock '$clock', which has no chains"
  }
}

set port_index 0
set chain_file [open $results/scan_chains.txt w]
foreach {clock count} $scan_domains {
  set flops {}
  foreach inst [dict get $flops_of $clock] {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }

  # Columns of equal count from west to east, one a chain, which runs down the column's west half
  # and back up its east half
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {($chain * $total) / $count}]
    set last [expr {(($chain + 1) * $total) / $count - 1}]
    set column [lrange $flops $first $last]
    set middle [lindex $column [expr {[llength $column] / 2}] 0]
    set down {}
    set up {}
    foreach flop $column {
      if {[lindex $flop 0] < $middle} {
        lappend down $flop
      } else {
        lappend up $flop
      }
    }
    set order [concat [lsort -integer -decreasing -index 1 $down] [lsort -integer -index 1 $up]]
    set members {}
    foreach flop $order {
      lappend members [lindex $flop 2]
    }
    # Left for the layout check to fail, so the rest of the flow still gives timing
    if {[llength $members] > $chain_limit} {
      puts "scan: warning: chain of [llength $members] flops on $clock, limit $chain_limit"
    }

    # The last flop must not be a synchronizer's first stage
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [feeds_only_flops [lindex $members $end] $sync_first_stage]} {
      incr end -1
    }
    if {$end < [llength $members] - 1} {
      set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]
    }

    # Wire scan_in, flop to flop, and scan_out through a buffer in place of the tie cell
    set in_net [[$block findBTerm [lindex $free_inputs $port_index]] getNet]
    [[lindex $members 0] findITerm SI] connect $in_net
    for {set index 1} {$index < [llength $members]} {incr index} {
      set previous [lindex $members [expr {$index - 1}]]
      set output [$previous findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_net_[$previous getName]"]
      }
      [[lindex $members $index] findITerm SI] connect [$output getNet]
    }
    set tail [lindex $members end]
    set output [$tail findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_net_[$tail getName]"]
    }
    set out_net [[$block findBTerm [lindex $free_outputs $port_index]] getNet]
    set driver [constant_driver $out_net]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      [lindex [$out_net getITerms] 0] disconnect
      odb::dbInst_destroy $driver
      set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] "scan_out_buffer_$port_index"]
      [$buffer findITerm Y] connect $out_net
      lassign [$tail getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    } else {
      set buffer $driver
    }
    set tie_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] connect [$output getNet]
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }

    puts $chain_file "[lindex $free_inputs $port_index] [lindex $free_outputs $port_index] $clock [llength $members]"
    incr port_index
  }
}
close $chain_file
puts "scan: $port_index chains stitched"
