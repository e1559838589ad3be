# Ludwigite-QP slice: the specification's limits for one hardened slice.
kind = "block"
kit = "asap7"

# Planned slice size is about 24,000 cells; this is the ceiling at twice that.
cells = 48000

[timing]
# Longest bound on a crossing or an asynchronous input (reset).
max_delay_ns = 1.0

# Core clock, 900 MHz at SS 0.63 V 100 C.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# Scan shift at 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

# Static IR drop: 3% per rail shared as 0.5% in the slice and 2.5% at the top.
[limits]
ir_drop_pct = 0.5

# Slices route M1 to M6; M7 over them belongs to the top, M8 and M9 to power.
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power as the specification assumes it.
[power]
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeram7_64x256 = 9.0

# Outline fixed at RTL freeze: 166.32 x 109.08 um, the slice at 50% utilization after the
# clock tree and hold repair. Both revisions keep it.
[[goal]]
figure = "die_area_um2"
min = 18142.0
max = 18142.4

[[goal]]
figure = "die_width_um"
min = 166.31
max = 166.33
