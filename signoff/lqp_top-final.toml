include = ["signoff/lqp_top.limits.toml", "signoff/lqp_top.common.toml"]
name = "lqp_top-final"
design = "designs/lqp_top-final.json"

[vars]
layout = "build/layout_final/lqp_top"
slice = "build/layout_final/lqp_slice"
source = "build/final/src"

# The top's RTL is the same in both revisions, so its netlist is the base revision's
[files]
synth = "build/synth/lqp_top/lqp_top.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The final slice, whose own run gives the power of each instance
[[macro]]
name = "lqp_slice"
lef = "$slice/lqp_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/lqp_slice_slow.lib", typical = "$slice/lqp_slice_typical.lib", fast = "$slice/lqp_slice_fast.lib" }
report = "build/signoff/lqp_slice-final/report.json"

# The final revision is an ECO on the base revision's routed top with the final slice's views.
# Outline and pins are compared here, and the logic may differ only by the ECO's buffers and
# sizes. The slices' and SRAMs' placement and the grid are compared by check-frozen-final-top.
[frozen]
start = "build/layout/lqp_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
reason = "the final revision keeps the top outline, the slices' and SRAMs' placement, every pin and the power grid of the base revision (the design plan, section Final revision)"
