# Top placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(LQP_RESULTS)
source $flow_dir/platform.tcl
source $flow_dir/slice/settings.tcl
source $flow_dir/top/settings.tcl
set_thread_count 4

read_slice_abstract
read_db $results/1_floorplan.odb
read_sdc $::env(LQP_SDC)
set_stage_rules $top_signal_layers $top_clock_layers
set_wire_rc -clock -layer M5

# The slice buses run hundreds of microns on M4 and M6. The platform's signal estimate,
# near M3's resistance, makes repair string a buffer every 15 um along them.
set_wire_rc -signal -layer M4

# Inclusive regions: the input stage at the west end of the south strip, each fq stage above its slice
source $flow_dir/regions.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_top [expr {$south_strip - $macro_halo}]

# The input stage takes the lower rows of the corner together with the gates between its
# registers, because a region is closed to every other cell. Over the full strip height it
# kept out those gates and the repeaters of u_slice0's south pins, which legalization then
# pushed into the west margin and the first channel.
set input_stage_top [expr {$top_core_margin + $input_stage_height}]
hold_in_region input_stage [list $top_core_margin $top_core_margin $input_stage_width $input_stage_top] \
  [add_feeding_logic [insts_matching $input_stage_cells]]

# The core reset synchronizer stands under the rst_n pin. In shift mode rst_n passes its
# bypass, so the pin's wire to it is part of the 1 ns bound. Placed by its loads it sat
# 140 um from the pin, and flat timing read -36 ps on that bound into u_slice3.
set reset_pin_box [[$block findBTerm rst_n] getBBox]
set reset_x [expr {([$reset_pin_box xMin] + [$reset_pin_box xMax]) / 2.0 / $dbu}]
set reset_top [expr {$top_height - $top_core_margin}]
hold_in_region core_reset [list [expr {$reset_x - 5.0}] [expr {$reset_top - 5.4}] [expr {$reset_x + 5.0}] $reset_top] \
  [add_feeding_logic [insts_matching {u_core_reset.*}]]

set north_edge [expr {$south_strip + $die_height + $macro_halo}]
set band_top [expr {$north_edge + $fq_band_height}]
foreach index {0 1 2 3} {
  set box [[$block findInst u_slice$index] getBBox]
  hold_in_region fq_stage$index [list [expr {[$box xMin] / double($dbu)}] $north_edge [expr {[$box xMax] / double($dbu)}] $band_top] \
    [insts_matching [list [format $fq_stage_cells $index]]]
}

# Soft blockages keep the top's logic out of the south strip and the channels, which belong
# to the slice buses. Repair may still put its repeaters there.
set slice_boxes [lmap index {0 1 2 3} {[$block findInst u_slice$index] getBBox}]
set bus_areas [list [list $input_stage_width $top_core_margin [expr {$top_width - $top_core_margin}] $strip_top]]
lappend bus_areas [list $top_core_margin $input_stage_top $input_stage_width $strip_top]
for {set index 1} {$index < 4} {incr index} {
  set west [lindex $slice_boxes [expr {$index - 1}]]
  set east [lindex $slice_boxes $index]
  lappend bus_areas [list [expr {[$west xMax] / double($dbu)}] $strip_top [expr {[$east xMin] / double($dbu)}] $north_edge]
}
lappend bus_areas [list $top_core_margin $strip_top [expr {[[lindex $slice_boxes 0] xMin] / double($dbu)}] $north_edge]
lappend bus_areas [list [expr {[[lindex $slice_boxes 3] xMax] / double($dbu)}] $strip_top [expr {$top_width - $top_core_margin}] $north_edge]
foreach box $bus_areas {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

# First placement, then chains by location
global_placement -density 0.5 -pad_left 1 -pad_right 1
set scan_domains $top_scan_domains
source $flow_dir/scan/stitch.tcl
global_connect
write_db $results/2_1_global.odb

# Timing-driven placement of the stitched netlist
global_placement -incremental -timing_driven -density 0.5 -pad_left 1 -pad_right 1

# A buffer at every port drives the last stretch of the slice buses, which repair
# otherwise leaves to a repeater far from the pin. Sign-off wants one there too.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0

# Repair takes out the port buffer of an input whose only load is a gate that it keeps for a
# reset gate (rast_valid into the input stage's accept), and sign-off wants a buffer at every
# port. Such an input gets its buffer again here, held against later repairs.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare && [lsearch -exact $clock_ports [$bterm getName]] < 0} {
    set buffer [insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [$net getName] \
      -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    puts "port buffer on [$bterm getName]"
  }
}
detailed_placement
check_placement -verbose
write_db $results/2_place.odb
write_def $results/2_place.def
write_verilog $results/2_place.v

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $results/2_place_paths.rpt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end > $results/2_place_ends.rpt
report_checks -path_delay min -group_path_count 3 > $results/2_place_hold.rpt
report_design_area
