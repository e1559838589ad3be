include = ["signoff/lqp_slice.limits.toml", "signoff/lqp_slice.common.toml"]
design = "designs/lqp_slice.json"

[vars]
layout = "build/layout/lqp_slice"
source = "."

[files]
synth = "build/synth/lqp_slice/lqp_slice.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# MERGE_EN comes into use in the final revision
[[allow]]
what = "unread_input"
names = ["cfg_merge_en"]
reason = "MERGE_EN has no effect in the base revision (the interface specification, section APB registers, CTRL)"
