# Hand-off constraints read back on the final netlist, one corner a session

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LQP_LEVEL)
set corner $::env(LQP_CORNER)
set handoff [file normalize $::env(LQP_HANDOFF)]
source $flow_dir/slice/settings.tcl
read_corner_views [list $corner]
if {$level eq "top"} {
  read_lef $handoff/lqp_slice.lef
  read_liberty -corner $corner $handoff/lqp_slice_$corner.lib
}

read_verilog $handoff/lqp_$level.v
link_design lqp_$level

puts "reading $::env(LQP_SDC)"
read_sdc $::env(LQP_SDC)
puts "constraints read"

write_sdc -digits 4 $::env(LQP_OUT)
