# Slice sign-off settings that both revisions share

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["$source/rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["$source/rtl/models/fakeram7_64x256.sv"]

# The rate SRAMs belong to the top, which the testbench runs around the slice
[[macro]]
name = "fakeram_256x64"
model = ["$source/rtl/models/fakeram_256x64.sv"]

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

# Inputs that the slice never reads
[[allow]]
what = "unread_input"
names = ["fq_data[60]", "fq_data[61]", "fq_data[62]", "fq_data[63]", "wret_data[39]"]
reason = "reserved by the interface specification"

[[allow]]
what = "unread_input"
names = ["fq_data[1]"]
reason = "tile_first of the fine-quad record (the interface specification, section Fine-quad record); the slice closes tiles on tile_last alone"

# Outputs that the slice drives as 0
[[allow]]
what = "constant_output"
names = ["ssel_data[68]", "ssel_data[69]", "ssel_data[70]", "ssel_data[71]", "ssel_data[72]", "ssel_data[73]", "ssel_data[74]", "ssel_data[75]", "ssel_data[76]", "ssel_data[77]", "ssel_data[78]", "ssel_data[79]", "ssel_data[80]", "ssel_data[81]", "ssel_data[82]", "ssel_data[83]", "ssel_data[84]", "ssel_data[85]", "ssel_data[86]", "ssel_data[87]", "ssel_data[88]", "ssel_data[89]", "ssel_data[90]", "ssel_data[91]", "ssel_data[92]", "ssel_data[93]", "ssel_data[94]", "ssel_data[95]"]
reason = "reserved bits of the sample select beat, which the interface specification drives as 0 (section Sample select beat)"

# Code that no input reaches
[[coverage.exclude]]
module = "lqp_expander"
text = ["return (field == 2'd3) ? 2'd2 : field;"]
reason = "the coarsen stage reads a rate axis of 3 as 2 before the packer stores it, so the rate fields of a map row never hold 3"

[[coverage.exclude]]
module = "lqp_expander"
text = ["warp_samples_log2 <= (map_read_data[97:96] == 2'd3)"]
reason = "the coarsen stage reads samples_log2 3 as 2 before the packer stores it, so the sample field of a map row never holds 3"
