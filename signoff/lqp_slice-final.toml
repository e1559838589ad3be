include = ["signoff/lqp_slice.limits.toml", "signoff/lqp_slice.common.toml"]
name = "lqp_slice-final"
design = "designs/lqp_slice-final.json"

[vars]
source = "build/final/src"
layout = "build/layout_final/lqp_slice"

[files]
synth = "build/synth_final/lqp_slice/lqp_slice.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The final revision is an ECO on the base revision's routed slice. Standard cells are placed
# and routed again inside the base floorplan, whose SRAMs and grid make check-frozen-final compares.
[frozen]
start = "build/layout/lqp_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision keeps every slice pin, the outline, the power grid and the SRAM placement of the base revision (the design plan, section Final revision)"
