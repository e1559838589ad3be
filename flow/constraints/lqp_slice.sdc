# lqp_slice constraints, in ps and fF

# Mode
set mode func
if {[info exists ::env(LQP_MODE)]} {
  set mode $::env(LQP_MODE)
}

# Core clock
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1111
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# Case analysis holds scan_en and test_mode at 1 while the chains shift and at 0 in functional operation.
set test_level [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $test_level [get_ports scan_en]
set_case_analysis $test_level [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have typical views only, so they get a 10% derate in place of the 5% above.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drivers and loads
# Timing views for the top are written with LQP_TIMING_VIEW set, because write_timing_model
# would count the clock port's driver into every arc.
if {![info exists ::env(LQP_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every slice port meets a top flop or a top port. Of the 1076 ps left after setup
# uncertainty, a slice input may use 180 ps to its first register and a slice output
# register 180 ps to its pin, so 896 ps lie outside either way. An output needs that much
# because the scan flop's QN, the polarity inverter, the reset gate and the port buffer
# alone took 174 ps at the first placement. fq_*, cfg_* and stat_sel come from top flops
# and take the same budget.
set slice_inputs [get_ports {fq_valid fq_data* cfg_* stat_sel* disp_credit wret_valid wret_data* ssel_ready scan_in*}]
set slice_outputs [get_ports {fq_ready stat_value* draw_busy* disp_valid disp_data* wret_ready ssel_valid ssel_data* scan_out*}]
set_input_delay {*}$outside -max 896 $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs
set_output_delay {*}$outside -max 896 $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs

# Scan ports
# A scan_in pin comes straight from the top's own scan_in port and reaches only SI pins,
# which scan_en at 0 leaves unselected, and a scan_out pin reaches only the top's scan_out
# port, which the tester samples while the chains shift. Their setup is therefore false in
# functional operation, and the shift mode times them at 10 ns. Hold is kept in both modes.
if {$mode eq "func"} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# Reset
# While asserted, rst_n also forces the valid and ready outputs low. Every register behind
# those gates resets to 0, so the release leaves the outputs low and only the assertion
# crosses to them, with no clock to be timed against. Synthesis takes this only ahead of
# the bound below.
set_false_path -setup -from [get_ports rst_n] -to [all_outputs]

# rst_n comes from the top's reset synchronizer, which asserts it asynchronously, so it is
# bounded as an asynchronous input and has no hold check. The bound splits the 1076 ps left
# after setup uncertainty between the top's synchronizer with its wires to the four slices
# (476 ps) and the slice's own distribution to its registers (600 ps). Flat timing checks
# the release as a whole.
set_max_delay 600 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
