# Global route of the placed top

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(LQP_RESULTS)
source $flow_dir/platform.tcl
source $flow_dir/slice/settings.tcl
source $flow_dir/top/settings.tcl
set_thread_count 4

read_slice_abstract
read_db $results/2_place.odb
read_sdc $::env(LQP_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $results/3_groute_congestion.rpt -allow_congestion -verbose
write_db $results/3_groute.odb

# Guide length by layer inside the south strip, below the slice row's halo
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set strip_top [expr {round(($south_strip - $macro_halo) * $dbu)}]
set strip_length [dict create]
set strip_nets 0
foreach net [$block getNets] {
  set in_strip 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box yMax] > $strip_top} {
      continue
    }
    set in_strip 1
    set layer [[$guide getLayer] getName]
    set length [expr {max([$box dx], [$box dy]) / $dbu}]
    dict incr strip_length $layer [expr {round($length)}]
  }
  incr strip_nets $in_strip
}
puts "south strip: $strip_nets nets with guides below [expr {$strip_top / $dbu}] um"
foreach layer [lsort [dict keys $strip_length]] {
  puts [format "south strip: %-3s %8d um of guides" $layer [dict get $strip_length $layer]]
}

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
