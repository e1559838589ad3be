include = "signoff/lqp_top.limits.toml"
design = "design.json"

[vars]
layout = "build/layout/lqp_top"
slice = "build/layout/lqp_slice"

[files]
synth = "build/synth/lqp_top/lqp_top.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/models/fakeram_256x64.sv"]

# The slice's own SRAMs, which the top holds through its four slices
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/models/fakeram7_64x256.sv"]

# The hardened slice, with the views of its own layout
[[macro]]
name = "lqp_slice"
lef = "$slice/lqp_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/lqp_slice_slow.lib", typical = "$slice/lqp_slice_typical.lib", fast = "$slice/lqp_slice_fast.lib" }
report = "build/signoff/lqp_slice/report.json"

[[mode]]
name = "func"
sdc = ["flow/constraints/lqp_top.sdc"]
vars = { LQP_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/lqp_top.sdc"]
vars = { LQP_MODE = "shift" }

# Scan ports in functional operation, and every port while the chains shift, where the
# constraints keep the functional budgets or looser ones
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.222]
output_ns = [0.0, 0.222]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives the resets directly"

# Configuration crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_req", "u_cfg_cdc.cfg_ack"]
reason = "request and acknowledge of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_stat_sel", "u_apb_regs.draw", "u_apb_regs.cfg_timeout", "u_apb_regs.cfg_merge_en", "u_apb_regs.cfg_flush_toggle", "u_apb_regs.cfg_resync", "u_apb_regs.cfg_credits"]
reason = "the configuration bundle is held while the request is high and taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.ret_stat_value", "u_cfg_cdc.ret_cfg_live", "u_cfg_cdc.ret_draw_busy"]
reason = "the counter snapshot is held while the acknowledge is high and taken when the synchronized acknowledge rises"
