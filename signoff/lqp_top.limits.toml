# Ludwigite-QP top: the specification's limits for the top level.
kind = "block"
kit = "asap7"

# The top's own logic is planned at about 14,000 cells; this is the ceiling at twice that.
cells = 28000

[timing]
# Longest bound on a crossing between clk and pclk or an asynchronous input (reset).
max_delay_ns = 1.0

# Core clock, 900 MHz at SS 0.63 V 100 C.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# APB clock, 100 MHz, asynchronous to clk.
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Scan shift at 100 MHz on both clocks.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

# Port budgets by interface; each interface's budget holds for both directions.
[[timing.port]]
name = "rast_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rtex_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "wret*"
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]

[[timing.port]]
name = "disp*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "ssel*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Static IR drop: 3% per rail shared as 2.5% at the top and 0.5% in the slice.
[limits]
ir_drop_pct = 2.5

# The top routes M1 to M7; M8 and M9 carry power.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power as the specification assumes it.
[power]
macro_mw.fakeram_256x64 = 5.0

# Sustained throughput: coarse quads accepted per slice per 1,000 cycles at 1x1 rate,
# the lowest of the four slices, from the workload run's line 'FIGURE quads_per_kcycle N'.
[[goal]]
figure = "bench_quads_per_kcycle"
min = 1000

# Outline fixed at RTL freeze: 725.28 x 181.44 um (4.00:1), four slices in a row with
# 12 um channels. Both revisions keep it.
[[goal]]
figure = "die_area_um2"
min = 131594.5
max = 131595.1

[[goal]]
figure = "die_width_um"
min = 725.27
max = 725.29
