# Constraints of one level and mode as one file, with the port budgets resolved on the final layout

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LQP_LEVEL)
set layout [file normalize $::env(LQP_LAYOUT)]
set corners {slow typical fast}
source $flow_dir/slice/settings.tcl
read_corner_views $corners
if {$level eq "top"} {
  set slice_views [file normalize $::env(LQP_SLICE_VIEWS)]
  foreach corner $corners {
    read_liberty -corner $corner $slice_views/lqp_slice_$corner.lib
  }
}
# One thread, because make runs the four sessions side by side
set_thread_count 1

read_db $layout/final.odb
foreach corner $corners {
  read_spef -corner $corner $layout/final.spef
}

# The budgets take their reference register from the built tree at all three corners
set ::clock_tree_built 1
read_sdc $::env(LQP_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(LQP_OUT).raw

# Driving cells without their library
# The writer names the slow corner's library on every set_driving_cell, and a session that
# loads only the typical or fast views stops there (STA-0115). Without the name the cell is
# taken from whichever corner is loaded.
set raw [open $::env(LQP_OUT).raw]
set text [read $raw]
close $raw
set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
set out [open $::env(LQP_OUT) w]
puts -nonewline $out $text
close $out
file delete $::env(LQP_OUT).raw
puts "wrote $::env(LQP_OUT), $count driving cells"
