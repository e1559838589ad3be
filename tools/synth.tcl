# gatesyn script for one level: gatesyn tools/synth.tcl LEVEL OUT_DIR, from the project root
lassign $argv level out_dir
file mkdir $out_dir

# Libraries
# LVT comes first, so it sets the units and gives the flops and clock buffers.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
if {$level eq "lqp_slice"} {
  set macros {fakeregfile_128x64 fakeram7_64x256}
} else {
  set macros {fakeram_256x64}
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# The placed slice's timing view replaces the black box's guesses once the layout has one.
if {$level eq "lqp_top" && [info exists ::env(SLICE_LIB)] && $::env(SLICE_LIB) ne ""} {
  read_liberty $::env(SLICE_LIB)
}

# Cells kept out
# Only DFFHQN has an SDFH scan twin, which the layout swaps in, so every other flop is barred,
# and flops come in LVT alone. The x1p and xp cells crowd the pins, as in the platform's own list.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DHL* DLL* SDF*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
}

# Sources
set sources [list rtl/lqp_pkg.sv {*}[lsort [glob rtl/common/*.sv]] {*}[lsort [glob rtl/slice/*.sv]]]
if {$level eq "lqp_top"} {
  lappend sources {*}[lsort [glob rtl/top/*.sv]]
  read_rtl -top lqp_top -blackbox lqp_slice {*}$sources
} else {
  read_rtl -top lqp_slice {*}$sources
}
if {[info exists ::env(OPEN_WARPS)] && $::env(OPEN_WARPS) ne ""} {
  read_rtl -define LQP_OPEN_WARPS=$::env(OPEN_WARPS)
}

# Registers
# The sign-off rtl check pairs registers by name and cannot follow dropped or merged ones,
# so every register stays and stores its own polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# Constraints
if {$level eq "lqp_top"} {
  set_reset_inputs {rst_n presetn}
} else {
  set_reset_inputs rst_n
}
read_sdc -read_dir /opt/signoff flow/constraints/$level.sdc

# Clock gates stay as instantiated, also where the enable is constant.
set_dont_touch [get_cells -hierarchical *u_icg]

# Build
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/$level.v
write_reference $out_dir/reference.v

# Reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
