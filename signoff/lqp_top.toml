include = ["signoff/lqp_top.limits.toml", "signoff/lqp_top.common.toml"]
design = "design.json"

[vars]
layout = "build/layout/lqp_top"
slice = "build/layout/lqp_slice"
source = "."

[files]
synth = "build/synth/lqp_top/lqp_top.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The hardened slice, with the views of its own layout
[[macro]]
name = "lqp_slice"
lef = "$slice/lqp_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/lqp_slice_slow.lib", typical = "$slice/lqp_slice_typical.lib", fast = "$slice/lqp_slice_fast.lib" }
report = "build/signoff/lqp_slice/report.json"

[power]
# Each slice at its own sign-off power (86.7 mW) and 8% more, which covers the final revision's
# logic. Without this a top run whose slice views match no slice run counts the slices at nothing.
macro_mw.lqp_slice = 94.0
