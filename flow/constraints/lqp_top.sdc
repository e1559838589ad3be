# lqp_top constraints, in ps and fF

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

# APB clock
set pclk_period 10000
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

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

# The rate SRAMs have typical views only, so they get a 10% derate in place of the 5% above.
set sram_cells [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Rasterizer and rate words
set_input_delay {*}$clk_outside -max 500 [get_ports {rast_valid rast_data* rtex_valid rtex_data*}]
set_input_delay {*}$clk_outside -min 0 [get_ports {rast_valid rast_data* rtex_valid rtex_data*}]
set_output_delay {*}$clk_outside -max 500 [get_ports {rast_ready rtex_ready}]
set_output_delay {*}$clk_outside -min 0 [get_ports {rast_ready rtex_ready}]

# Quad dispatch
set_input_delay {*}$clk_outside -max 445 [get_ports disp*_credit]
set_input_delay {*}$clk_outside -min 0 [get_ports disp*_credit]
set_output_delay {*}$clk_outside -max 445 [get_ports {disp*_valid disp*_data*}]
set_output_delay {*}$clk_outside -min 0 [get_ports {disp*_valid disp*_data*}]

# Warp return
set_input_delay {*}$clk_outside -max 390 [get_ports {wret*_valid wret*_data*}]
set_input_delay {*}$clk_outside -min 0 [get_ports {wret*_valid wret*_data*}]
set_output_delay {*}$clk_outside -max 390 [get_ports wret*_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports wret*_ready]

# Sample select
set_input_delay {*}$clk_outside -max 555 [get_ports ssel*_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports ssel*_ready]
set_output_delay {*}$clk_outside -max 555 [get_ports {ssel*_valid ssel*_data*}]
set_output_delay {*}$clk_outside -min 0 [get_ports {ssel*_valid ssel*_data*}]

# APB
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 4000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 4000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# Scan chains
# scan_in and scan_out carry the slices' chains, then the top's clk chains, and the pclk
# chain last. A fifth of each clock's period is left outside in both modes.
set pclk_chain [expr {[llength [get_ports scan_in*]] - 1}]
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < $pclk_chain} {incr chain} {
  lappend clk_scan_inputs "scan_in\[$chain\]"
  lappend clk_scan_outputs "scan_out\[$chain\]"
}
set clk_scan_budget [expr {$clk_period / 5}]
set_input_delay {*}$clk_outside -max $clk_scan_budget [get_ports $clk_scan_inputs]
set_input_delay {*}$clk_outside -min 0 [get_ports $clk_scan_inputs]
set_output_delay {*}$clk_outside -max $clk_scan_budget [get_ports $clk_scan_outputs]
set_output_delay {*}$clk_outside -min 0 [get_ports $clk_scan_outputs]

set pclk_scan_budget [expr {$pclk_period / 5}]
set_input_delay {*}$pclk_outside -max $pclk_scan_budget [get_ports "scan_in\[$pclk_chain\]"]
set_input_delay {*}$pclk_outside -min 0 [get_ports "scan_in\[$pclk_chain\]"]
set_output_delay {*}$pclk_outside -max $pclk_scan_budget [get_ports "scan_out\[$pclk_chain\]"]
set_output_delay {*}$pclk_outside -min 0 [get_ports "scan_out\[$pclk_chain\]"]

# As in the slice, scan_in reaches only SI pins, which scan_en at 0 leaves unselected, and
# scan_out is sampled only while the chains shift. Their setup is false in functional
# operation, and the shift mode times them at 10 ns. Hold is kept in both modes. Flat timing
# read -137 ps in func from scan_in[88] into u_slice3, a path that the slice's views hide.
if {$mode eq "func"} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# Reserved sample select bits
# Each slice drives bits 95:68 of its sample select beat from tie cells, which its timing
# views do not carry, so the constant is stated on the slice pins.
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  for {set bit 68} {$bit < 96} {incr bit} {
    set_case_analysis 0 [get_pins "$slice/ssel_data\[$bit\]"]
  }
}

# Resets
# While asserted, the resets force the valid and ready outputs low at their gates. Every
# register behind those gates resets to 0, so the release leaves the outputs low and only
# the assertion crosses to them, with no clock to be timed against. Synthesis takes this
# only ahead of the bound below.
set_false_path -setup -from [get_ports {rst_n presetn}] -to [all_outputs]

# The slices gate their valid and ready outputs with their own rst_n pins in the same way,
# behind registers that also reset to 0, so the feed-through from the core synchronizer
# across each slice is not timed either.
set_false_path -setup -through [get_pins u_slice*/rst_n] -to [get_ports {disp*_valid wret*_ready ssel*_valid}]

# rst_n and presetn assert asynchronously into their reset synchronizers, so they are bounded
# as asynchronous inputs and have no hold or removal check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Configuration crossing
# clk and pclk are asynchronous. Configuration and counter snapshots cross in a four-phase
# request and acknowledge handshake whose bundle is held stable while req or ack is high,
# so only the delay of the bundle and of req and ack into their synchronizers is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
