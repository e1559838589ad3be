include = "signoff/lqp_slice.limits.toml"
design = "designs/lqp_slice.json"

[vars]
layout = "build/layout/lqp_slice"

[files]
synth = "build/synth/lqp_slice/lqp_slice.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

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

# The rate SRAMs belong to the top, which the testbench runs around the slice
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/lqp_slice.sdc"]
vars = { LQP_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/lqp_slice.sdc"]
vars = { LQP_MODE = "shift" }

# Port budgets of the slice, as the constraints derive them
[[timing.port]]
name = "*"
input_ns = [0.0, 0.896]
output_ns = [0.0, 0.896]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Reset
[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "the top's reset synchronizer releases rst_n on a clk edge, and its assertion only clears state and gates the handshake outputs"
