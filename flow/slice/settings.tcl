# Slice floorplan

set design lqp_slice
set die_width 166.32
set die_height 109.08
set core_margin 1.08
set macro_halo 2.0
set utilization_target 50
set utilization_limit 55

# Write-back map SRAMs: two stacks against the side edges, pins facing the centre
set map_master fakeram7_64x256
set map_orient {MY MY R0 R0}
# The gap keeps the wire into an upper SRAM's lowest pin 0.144 um from the lower SRAM's M4
# obstruction, twice the wide-metal spacing, and is a whole number of M4 pitches, so that the
# upper SRAM's pins stay on the tracks.
set map_gap 0.096

# Partial-quad SRAMs: two pairs at the top of the centre, each pair facing across a channel
set pq_master fakeregfile_128x64
set pq_orient {MY R0 MY R0}
set pq_channel 12.0

# Signal pins on M5 between the map stacks
set pin_layer M5
set pin_span {36.0 130.0}
set north_pins {
  scan_in* scan_en test_mode cfg_credits* cfg_timeout* cfg_merge_en cfg_flush stat_sel*
  fq_valid fq_ready fq_data* clk rst_n stat_value* draw_busy* scan_out*
}
set south_pins {
  ssel_valid ssel_ready ssel_data* wret_valid wret_ready wret_data* disp_valid disp_credit disp_data*
}

# Routing and supply
set signal_layers M2-M6
set clock_layers M4-M6
set supply_pin_layer M6

# Scan, with the chain count of the shared package
set package [open [file dirname [file dirname [file normalize [info script]]]]/../rtl/lqp_pkg.sv]
regexp {SLICE_CHAINS = (\d+);} [read $package] -> scan_chains
close $package
set chain_limit 300
set sync_first_stage {*sync*.meta*}

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set sram_clock_buffer BUFx4_ASAP7_75t_L
set sram_clock_pins {clk wclk rclk}
set sram_clock_lead 40

# Repair after the tree
set hold_margin 5

# Fill
# Fillers are listed in all three threshold flavours, because filler_placement stops on a
# row of SLVT or LVT cells that finds none of its own flavour.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Timing corners of the stages after placement, each with the kit's Liberty of that process
set corner_process {slow SS typical TT fast FF}

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Liberty files of one corner, the kit's cells in each threshold flavour and the SRAMs
proc corner_liberty_files {corner} {
  global lib_dir corner_process
  set process [dict get $corner_process $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib.gz] 0]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach ram {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64} {
    lappend files $lib_dir/$ram.lib
  }
  return $files
}

# The kit's LEF files, technology first
proc kit_lef_files {} {
  global platform_dir
  set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach ram {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64} {
    lappend files $platform_dir/lef/$ram.lef
  }
  return $files
}

proc read_corner_views {corners} {
  global dont_use_cells
  set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

  foreach file [kit_lef_files] {
    read_lef $file
  }

  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# Rules that the database does not keep: wire estimates, cells the flow may not add, routing layers
proc set_stage_rules {signal clock} {
  global platform_dir dont_use_cells
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal -clock $clock
}

# Extracted wires at both corners, with the port budgets taken again from them
proc read_extracted_wires {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(LQP_SDC)
  set_propagated_clock [all_clocks]
}

proc report_slack_summary {} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
}

# Late arrival of a rise at a pin or port for one corner, in ps
proc clock_arrival {name corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $name}
  if {[regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  error "no clk arrival at $name"
}

# Arrival of a rise at a pin for one corner, midway between early and late, in ps. A pin that
# no clk rise reaches, such as a register on another clock, gets an empty string.
proc mean_arrival {name corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $name}
  if {[regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Slice insertion delay from its view at one corner: the mean of the shortest and longest clock
# tree path of a rise at the clk pin, interpolated at the pin's slew
proc view_insertion {corner slew} {
  global slice_views
  set file [open $slice_views/lqp_slice_$corner.lib]
  set text [read $file]
  close $file
  set total 0.0
  foreach kind {min max} {
    set pattern [string cat {timing_type : } $kind {_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> template values]} {
      error "no ${kind}_clock_tree_path in lqp_slice_$corner.lib"
    }
    regexp [string cat {lu_table_template\(} $template {\) \{[^\}]*index_1\("([^"]+)"\)}] $text -> index
    set slews [split $index ,]
    set delays [split $values ,]
    set last [expr {[llength $slews] - 1}]
    set at 0
    while {$at < $last - 1 && $slew > [lindex $slews [expr {$at + 1}]]} {
      incr at
    }
    lassign [lrange $slews $at [expr {$at + 1}]] s0 s1
    lassign [lrange $delays $at [expr {$at + 1}]] d0 d1
    set total [expr {$total + $d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
  }
  return [expr {$total / 2.0}]
}

# Nets of a clock's tree with the pin that drives each, down through the tree buffers
proc clock_tree_nets {port} {
  global clock_buffers
  set block [ord::get_db_block]
  set found {}
  set pending [list [[[$block findBTerm $port] getNet] getName]]
  while {[llength $pending]} {
    set pending [lassign $pending name]
    if {[dict exists $found $name]} {
      continue
    }
    set net [$block findNet $name]
    set driver $port
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[lsearch -exact $clock_buffers [[$inst getMaster] getName]] >= 0} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [[$out getNet] getName]
          }
        }
      }
    }
    dict set found $name $driver
  }
  return $found
}

# Instance that drives the net at a pin
proc clock_driver {pin} {
  set block [ord::get_db_block]
  lassign [split $pin /] inst_name pin_name
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Tree net whose arrival is nearest the wanted one, the nearer net first at equal arrival.
# Distance counts from the instance's middle, or from one of its pins where a pin is named.
proc nearest_tree_net {inst wanted arrivals {pin ""}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set box [expr {$pin eq "" ? [$inst getBBox] : [[$inst findITerm $pin] getBBox]}]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set best ""
  set best_cost 1e9
  dict for {name arrival} $arrivals {
    set net_box [[$block findNet $name] getTermBBox]
    set net_x [expr {([$net_box xMin] + [$net_box xMax]) / 2.0 / $units}]
    set net_y [expr {([$net_box yMin] + [$net_box yMax]) / 2.0 / $units}]
    set cost [expr {abs($arrival - $wanted) + 0.2 * (abs($net_x - $x) + abs($net_y - $y))}]
    if {$cost < $best_cost} {
      set best $name
      set best_cost $cost
    }
  }
  return $best
}

# Moves the input of a sink's own clock buffer to the tree net that takes out the error. The
# entry starts with the buffer and the net it hangs on, and comes back with the net it is moved to.
proc move_clock_buffer {name entry error arrivals {pin ""}} {
  set block [ord::get_db_block]
  lassign $entry buffer net
  if {abs($error) < 5.0} {
    return $entry
  }
  set better [nearest_tree_net [$block findInst $name] [expr {[dict get $arrivals $net] - $error}] $arrivals $pin]
  if {$better eq $net} {
    return $entry
  }
  set input [[$block findInst $buffer] findITerm A]
  $input disconnect
  $input connect [$block findNet $better]
  return [lreplace $entry 1 1 $better]
}

# Pins and places of every net, to find the nets that a repair touches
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

# Removes the wires of the nets whose pins or places changed, for the router to redo them, and
# returns how many nets that was
proc unroute_touched_nets {block pins_before} {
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
  return $touched
}

# Test-control drivers over the slew limit
# scan_en and test_mode are held constant in both modes, so repair sees no slew on their
# trees, but sign-off judges it there too. With the case analysis lifted, each buffer or
# inverter that drives a pin over its limit is made larger. The nets on both its sides are
# returned, since their wires must be routed again to the new pins. The caller reads its
# constraints again afterwards.
set test_control_sizes {INV {INVx6 INVx11} BUF {BUFx6f BUFx12f}}
proc size_test_control_drivers {block ports} {
  global test_control_sizes
  unset_case_analysis [get_ports $ports]
  set drivers {}
  with_output_to_variable slews {report_check_types -max_slew -violators -verbose}
  foreach {match name} [regexp -all -inline {Pin (\S+) [\^v]} $slews] {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if {[llength $pin] == 1} {
      dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set nets {}
  foreach name [dict keys $drivers] {
    set driver [$block findInst $name]
    set master [[$driver getMaster] getName]
    if {![regexp {^(INV|BUF)x(\d+)f?_ASAP7_75t_(\w+)$} $master -> kind size flavour]} {
      puts "test control driver $name ($master) left as it is"
      continue
    }
    lassign [dict get $test_control_sizes $kind] larger largest
    set wanted [expr {$size < [regsub -all {\D} $larger ""] ? $larger : $largest}]
    $driver swapMaster [[ord::get_db] findMaster ${wanted}_ASAP7_75t_$flavour]
    foreach iterm [$driver getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    puts "test control driver $name made $wanted from $master"
  }
  return [lsort -unique $nets]
}

# GDS from the routed DEF, through a run-time technology file that names every LEF by its full path
# The fakeram and fakeregfile macros come with no layout, so their cells are allowed to stay
# empty. Sign-off takes them as black boxes by their LEF.
proc write_final_gds {design results {extra_lefs {}} {extra_gds {}}} {
  global platform_dir
  set template [open $platform_dir/KLayout/asap7.lyt]
  set technology [read $template]
  close $template
  set entries [join [lmap lef [concat [kit_lef_files] $extra_lefs] { string cat "<lef-files>$lef</lef-files>" }] ""]
  regsub {<lef-files>.*?</lef-files>} $technology $entries technology
  set lyt [open $results/$design.lyt w]
  puts -nonewline $lyt $technology
  close $lyt

  set gds_files [lmap vt {R L SL} { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
  lappend gds_files {*}$extra_gds
  set ::env(GDS_ALLOW_EMPTY) {fake.*}
  exec klayout -zz -rd design_name=$design -rd in_def=$results/final.def -rd in_files=[join $gds_files " "] \
    -rd seal_file= -rd layer_map= -rd tech_file=$results/$design.lyt -rd out_file=$results/final.gds \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
  puts "wrote $results/final.gds"
}
