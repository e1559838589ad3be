# Top sign-off settings that both revisions share

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["$source/rtl/models/fakeram_256x64.sv"]

# The slice's own SRAMs, which the top holds through its four slices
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

# APB inputs that no register reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide at word addresses, and the interface specification has address bits 1:0 ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[11]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a field in these write data bits (interface specification, APB registers), so writes ignore them"

[[allow]]
what = "unread_input"
names = ["rast_data[58]", "rast_data[59]", "rast_data[60]", "rast_data[61]", "rast_data[62]",
  "rast_data[63]", "rast_data[122]", "rast_data[123]", "rast_data[124]", "rast_data[125]",
  "rast_data[126]", "rast_data[127]", "rast_data[186]", "rast_data[187]", "rast_data[188]",
  "rast_data[189]", "rast_data[190]", "rast_data[191]", "rast_data[250]", "rast_data[251]",
  "rast_data[252]", "rast_data[253]", "rast_data[254]", "rast_data[255]"]
reason = "bits 63:58 of each fine-quad slot of the rasterizer word are reserved and ignored on input (interface specification, fine-quad record)"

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

# Scan paths into the slices
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan_in reaches only the slices' scan inputs, which scan_en at 0 leaves unselected in functional operation; the shift mode times these paths"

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

# Code that no input reaches
[[coverage.exclude]]
module = "lqp_expander"
text = ["return (field == 2'd3) ? 2'd2 : field;"]
reason = "the coarsen stage reads a rate axis of 3 as 2 before the packer stores it, so the rate fields of a map row never hold 3"

[[coverage.exclude]]
module = "lqp_expander"
text = ["warp_samples_log2 <= (map_read_data[97:96] == 2'd3)"]
reason = "the coarsen stage reads samples_log2 3 as 2 before the packer stores it, so the sample field of a map row never holds 3"

[[coverage.exclude]]
module = "lqp_rate_unit"
text = ["3'b110: stored_next = stored_down;"]
reason = "a ring write blocks the read on its own bank, so a cycle that writes the ring reads at most one word"

[power]
# Bump feed points, generated by flow/pdn/bumps.py from the layout's DEF
# Bumps 50 um apart for each rail, VDD from (25, 25) um and
# VSS from (50, 50) um, each a 16 um pad fed every 2 um
# along the M9 straps of its net under it. Run it again after a change of the grid.
sources.VDD = [
  ["M9", 31.448, 17.000],
  ["M9", 31.448, 19.000],
  ["M9", 31.448, 21.000],
  ["M9", 31.448, 23.000],
  ["M9", 31.448, 25.000],
  ["M9", 31.448, 27.000],
  ["M9", 31.448, 29.000],
  ["M9", 31.448, 31.000],
  ["M9", 31.448, 33.000],
  ["M9", 22.532, 17.000],
  ["M9", 22.532, 19.000],
  ["M9", 22.532, 21.000],
  ["M9", 22.532, 23.000],
  ["M9", 22.532, 25.000],
  ["M9", 22.532, 27.000],
  ["M9", 22.532, 29.000],
  ["M9", 22.532, 31.000],
  ["M9", 22.532, 33.000],
  ["M9", 31.448, 67.000],
  ["M9", 31.448, 69.000],
  ["M9", 31.448, 71.000],
  ["M9", 31.448, 73.000],
  ["M9", 31.448, 75.000],
  ["M9", 31.448, 77.000],
  ["M9", 31.448, 79.000],
  ["M9", 31.448, 81.000],
  ["M9", 31.448, 83.000],
  ["M9", 22.532, 67.000],
  ["M9", 22.532, 69.000],
  ["M9", 22.532, 71.000],
  ["M9", 22.532, 73.000],
  ["M9", 22.532, 75.000],
  ["M9", 22.532, 77.000],
  ["M9", 22.532, 79.000],
  ["M9", 22.532, 81.000],
  ["M9", 22.532, 83.000],
  ["M9", 31.448, 117.000],
  ["M9", 31.448, 119.000],
  ["M9", 31.448, 121.000],
  ["M9", 31.448, 123.000],
  ["M9", 31.448, 125.000],
  ["M9", 31.448, 127.000],
  ["M9", 31.448, 129.000],
  ["M9", 31.448, 131.000],
  ["M9", 31.448, 133.000],
  ["M9", 22.532, 117.000],
  ["M9", 22.532, 119.000],
  ["M9", 22.532, 121.000],
  ["M9", 22.532, 123.000],
  ["M9", 22.532, 125.000],
  ["M9", 22.532, 127.000],
  ["M9", 22.532, 129.000],
  ["M9", 22.532, 131.000],
  ["M9", 22.532, 133.000],
  ["M9", 31.448, 167.000],
  ["M9", 31.448, 169.000],
  ["M9", 31.448, 171.000],
  ["M9", 31.448, 173.000],
  ["M9", 31.448, 175.000],
  ["M9", 31.448, 177.000],
  ["M9", 31.448, 179.000],
  ["M9", 22.532, 167.000],
  ["M9", 22.532, 169.000],
  ["M9", 22.532, 171.000],
  ["M9", 22.532, 173.000],
  ["M9", 22.532, 175.000],
  ["M9", 22.532, 177.000],
  ["M9", 22.532, 179.000],
  ["M9", 76.028, 17.000],
  ["M9", 76.028, 19.000],
  ["M9", 76.028, 21.000],
  ["M9", 76.028, 23.000],
  ["M9", 76.028, 25.000],
  ["M9", 76.028, 27.000],
  ["M9", 76.028, 29.000],
  ["M9", 76.028, 31.000],
  ["M9", 76.028, 33.000],
  ["M9", 67.112, 17.000],
  ["M9", 67.112, 19.000],
  ["M9", 67.112, 21.000],
  ["M9", 67.112, 23.000],
  ["M9", 67.112, 25.000],
  ["M9", 67.112, 27.000],
  ["M9", 67.112, 29.000],
  ["M9", 67.112, 31.000],
  ["M9", 67.112, 33.000],
  ["M9", 76.028, 67.000],
  ["M9", 76.028, 69.000],
  ["M9", 76.028, 71.000],
  ["M9", 76.028, 73.000],
  ["M9", 76.028, 75.000],
  ["M9", 76.028, 77.000],
  ["M9", 76.028, 79.000],
  ["M9", 76.028, 81.000],
  ["M9", 76.028, 83.000],
  ["M9", 67.112, 67.000],
  ["M9", 67.112, 69.000],
  ["M9", 67.112, 71.000],
  ["M9", 67.112, 73.000],
  ["M9", 67.112, 75.000],
  ["M9", 67.112, 77.000],
  ["M9", 67.112, 79.000],
  ["M9", 67.112, 81.000],
  ["M9", 67.112, 83.000],
  ["M9", 76.028, 117.000],
  ["M9", 76.028, 119.000],
  ["M9", 76.028, 121.000],
  ["M9", 76.028, 123.000],
  ["M9", 76.028, 125.000],
  ["M9", 76.028, 127.000],
  ["M9", 76.028, 129.000],
  ["M9", 76.028, 131.000],
  ["M9", 76.028, 133.000],
  ["M9", 67.112, 117.000],
  ["M9", 67.112, 119.000],
  ["M9", 67.112, 121.000],
  ["M9", 67.112, 123.000],
  ["M9", 67.112, 125.000],
  ["M9", 67.112, 127.000],
  ["M9", 67.112, 129.000],
  ["M9", 67.112, 131.000],
  ["M9", 67.112, 133.000],
  ["M9", 76.028, 167.000],
  ["M9", 76.028, 169.000],
  ["M9", 76.028, 171.000],
  ["M9", 76.028, 173.000],
  ["M9", 76.028, 175.000],
  ["M9", 76.028, 177.000],
  ["M9", 76.028, 179.000],
  ["M9", 67.112, 167.000],
  ["M9", 67.112, 169.000],
  ["M9", 67.112, 171.000],
  ["M9", 67.112, 173.000],
  ["M9", 67.112, 175.000],
  ["M9", 67.112, 177.000],
  ["M9", 67.112, 179.000],
  ["M9", 129.524, 17.000],
  ["M9", 129.524, 19.000],
  ["M9", 129.524, 21.000],
  ["M9", 129.524, 23.000],
  ["M9", 129.524, 25.000],
  ["M9", 129.524, 27.000],
  ["M9", 129.524, 29.000],
  ["M9", 129.524, 31.000],
  ["M9", 129.524, 33.000],
  ["M9", 120.608, 17.000],
  ["M9", 120.608, 19.000],
  ["M9", 120.608, 21.000],
  ["M9", 120.608, 23.000],
  ["M9", 120.608, 25.000],
  ["M9", 120.608, 27.000],
  ["M9", 120.608, 29.000],
  ["M9", 120.608, 31.000],
  ["M9", 120.608, 33.000],
  ["M9", 129.524, 67.000],
  ["M9", 129.524, 69.000],
  ["M9", 129.524, 71.000],
  ["M9", 129.524, 73.000],
  ["M9", 129.524, 75.000],
  ["M9", 129.524, 77.000],
  ["M9", 129.524, 79.000],
  ["M9", 129.524, 81.000],
  ["M9", 129.524, 83.000],
  ["M9", 120.608, 67.000],
  ["M9", 120.608, 69.000],
  ["M9", 120.608, 71.000],
  ["M9", 120.608, 73.000],
  ["M9", 120.608, 75.000],
  ["M9", 120.608, 77.000],
  ["M9", 120.608, 79.000],
  ["M9", 120.608, 81.000],
  ["M9", 120.608, 83.000],
  ["M9", 129.524, 117.000],
  ["M9", 129.524, 119.000],
  ["M9", 129.524, 121.000],
  ["M9", 129.524, 123.000],
  ["M9", 129.524, 125.000],
  ["M9", 129.524, 127.000],
  ["M9", 129.524, 129.000],
  ["M9", 129.524, 131.000],
  ["M9", 129.524, 133.000],
  ["M9", 120.608, 117.000],
  ["M9", 120.608, 119.000],
  ["M9", 120.608, 121.000],
  ["M9", 120.608, 123.000],
  ["M9", 120.608, 125.000],
  ["M9", 120.608, 127.000],
  ["M9", 120.608, 129.000],
  ["M9", 120.608, 131.000],
  ["M9", 120.608, 133.000],
  ["M9", 129.524, 167.000],
  ["M9", 129.524, 169.000],
  ["M9", 129.524, 171.000],
  ["M9", 129.524, 173.000],
  ["M9", 129.524, 175.000],
  ["M9", 129.524, 177.000],
  ["M9", 129.524, 179.000],
  ["M9", 120.608, 167.000],
  ["M9", 120.608, 169.000],
  ["M9", 120.608, 171.000],
  ["M9", 120.608, 173.000],
  ["M9", 120.608, 175.000],
  ["M9", 120.608, 177.000],
  ["M9", 120.608, 179.000],
  ["M9", 174.104, 17.000],
  ["M9", 174.104, 19.000],
  ["M9", 174.104, 21.000],
  ["M9", 174.104, 23.000],
  ["M9", 174.104, 25.000],
  ["M9", 174.104, 27.000],
  ["M9", 174.104, 29.000],
  ["M9", 174.104, 31.000],
  ["M9", 174.104, 33.000],
  ["M9", 174.104, 67.000],
  ["M9", 174.104, 69.000],
  ["M9", 174.104, 71.000],
  ["M9", 174.104, 73.000],
  ["M9", 174.104, 75.000],
  ["M9", 174.104, 77.000],
  ["M9", 174.104, 79.000],
  ["M9", 174.104, 81.000],
  ["M9", 174.104, 83.000],
  ["M9", 174.104, 117.000],
  ["M9", 174.104, 119.000],
  ["M9", 174.104, 121.000],
  ["M9", 174.104, 123.000],
  ["M9", 174.104, 125.000],
  ["M9", 174.104, 127.000],
  ["M9", 174.104, 129.000],
  ["M9", 174.104, 131.000],
  ["M9", 174.104, 133.000],
  ["M9", 174.104, 167.000],
  ["M9", 174.104, 169.000],
  ["M9", 174.104, 171.000],
  ["M9", 174.104, 173.000],
  ["M9", 174.104, 175.000],
  ["M9", 174.104, 177.000],
  ["M9", 174.104, 179.000],
  ["M9", 227.600, 17.000],
  ["M9", 227.600, 19.000],
  ["M9", 227.600, 21.000],
  ["M9", 227.600, 23.000],
  ["M9", 227.600, 25.000],
  ["M9", 227.600, 27.000],
  ["M9", 227.600, 29.000],
  ["M9", 227.600, 31.000],
  ["M9", 227.600, 33.000],
  ["M9", 218.684, 17.000],
  ["M9", 218.684, 19.000],
  ["M9", 218.684, 21.000],
  ["M9", 218.684, 23.000],
  ["M9", 218.684, 25.000],
  ["M9", 218.684, 27.000],
  ["M9", 218.684, 29.000],
  ["M9", 218.684, 31.000],
  ["M9", 218.684, 33.000],
  ["M9", 227.600, 67.000],
  ["M9", 227.600, 69.000],
  ["M9", 227.600, 71.000],
  ["M9", 227.600, 73.000],
  ["M9", 227.600, 75.000],
  ["M9", 227.600, 77.000],
  ["M9", 227.600, 79.000],
  ["M9", 227.600, 81.000],
  ["M9", 227.600, 83.000],
  ["M9", 218.684, 67.000],
  ["M9", 218.684, 69.000],
  ["M9", 218.684, 71.000],
  ["M9", 218.684, 73.000],
  ["M9", 218.684, 75.000],
  ["M9", 218.684, 77.000],
  ["M9", 218.684, 79.000],
  ["M9", 218.684, 81.000],
  ["M9", 218.684, 83.000],
  ["M9", 227.600, 117.000],
  ["M9", 227.600, 119.000],
  ["M9", 227.600, 121.000],
  ["M9", 227.600, 123.000],
  ["M9", 227.600, 125.000],
  ["M9", 227.600, 127.000],
  ["M9", 227.600, 129.000],
  ["M9", 227.600, 131.000],
  ["M9", 227.600, 133.000],
  ["M9", 218.684, 117.000],
  ["M9", 218.684, 119.000],
  ["M9", 218.684, 121.000],
  ["M9", 218.684, 123.000],
  ["M9", 218.684, 125.000],
  ["M9", 218.684, 127.000],
  ["M9", 218.684, 129.000],
  ["M9", 218.684, 131.000],
  ["M9", 218.684, 133.000],
  ["M9", 227.600, 167.000],
  ["M9", 227.600, 169.000],
  ["M9", 227.600, 171.000],
  ["M9", 227.600, 173.000],
  ["M9", 227.600, 175.000],
  ["M9", 227.600, 177.000],
  ["M9", 227.600, 179.000],
  ["M9", 218.684, 167.000],
  ["M9", 218.684, 169.000],
  ["M9", 218.684, 171.000],
  ["M9", 218.684, 173.000],
  ["M9", 218.684, 175.000],
  ["M9", 218.684, 177.000],
  ["M9", 218.684, 179.000],
  ["M9", 281.096, 17.000],
  ["M9", 281.096, 19.000],
  ["M9", 281.096, 21.000],
  ["M9", 281.096, 23.000],
  ["M9", 281.096, 25.000],
  ["M9", 281.096, 27.000],
  ["M9", 281.096, 29.000],
  ["M9", 281.096, 31.000],
  ["M9", 281.096, 33.000],
  ["M9", 272.180, 17.000],
  ["M9", 272.180, 19.000],
  ["M9", 272.180, 21.000],
  ["M9", 272.180, 23.000],
  ["M9", 272.180, 25.000],
  ["M9", 272.180, 27.000],
  ["M9", 272.180, 29.000],
  ["M9", 272.180, 31.000],
  ["M9", 272.180, 33.000],
  ["M9", 281.096, 67.000],
  ["M9", 281.096, 69.000],
  ["M9", 281.096, 71.000],
  ["M9", 281.096, 73.000],
  ["M9", 281.096, 75.000],
  ["M9", 281.096, 77.000],
  ["M9", 281.096, 79.000],
  ["M9", 281.096, 81.000],
  ["M9", 281.096, 83.000],
  ["M9", 272.180, 67.000],
  ["M9", 272.180, 69.000],
  ["M9", 272.180, 71.000],
  ["M9", 272.180, 73.000],
  ["M9", 272.180, 75.000],
  ["M9", 272.180, 77.000],
  ["M9", 272.180, 79.000],
  ["M9", 272.180, 81.000],
  ["M9", 272.180, 83.000],
  ["M9", 281.096, 117.000],
  ["M9", 281.096, 119.000],
  ["M9", 281.096, 121.000],
  ["M9", 281.096, 123.000],
  ["M9", 281.096, 125.000],
  ["M9", 281.096, 127.000],
  ["M9", 281.096, 129.000],
  ["M9", 281.096, 131.000],
  ["M9", 281.096, 133.000],
  ["M9", 272.180, 117.000],
  ["M9", 272.180, 119.000],
  ["M9", 272.180, 121.000],
  ["M9", 272.180, 123.000],
  ["M9", 272.180, 125.000],
  ["M9", 272.180, 127.000],
  ["M9", 272.180, 129.000],
  ["M9", 272.180, 131.000],
  ["M9", 272.180, 133.000],
  ["M9", 281.096, 167.000],
  ["M9", 281.096, 169.000],
  ["M9", 281.096, 171.000],
  ["M9", 281.096, 173.000],
  ["M9", 281.096, 175.000],
  ["M9", 281.096, 177.000],
  ["M9", 281.096, 179.000],
  ["M9", 272.180, 167.000],
  ["M9", 272.180, 169.000],
  ["M9", 272.180, 171.000],
  ["M9", 272.180, 173.000],
  ["M9", 272.180, 175.000],
  ["M9", 272.180, 177.000],
  ["M9", 272.180, 179.000],
  ["M9", 325.676, 17.000],
  ["M9", 325.676, 19.000],
  ["M9", 325.676, 21.000],
  ["M9", 325.676, 23.000],
  ["M9", 325.676, 25.000],
  ["M9", 325.676, 27.000],
  ["M9", 325.676, 29.000],
  ["M9", 325.676, 31.000],
  ["M9", 325.676, 33.000],
  ["M9", 325.676, 67.000],
  ["M9", 325.676, 69.000],
  ["M9", 325.676, 71.000],
  ["M9", 325.676, 73.000],
  ["M9", 325.676, 75.000],
  ["M9", 325.676, 77.000],
  ["M9", 325.676, 79.000],
  ["M9", 325.676, 81.000],
  ["M9", 325.676, 83.000],
  ["M9", 325.676, 117.000],
  ["M9", 325.676, 119.000],
  ["M9", 325.676, 121.000],
  ["M9", 325.676, 123.000],
  ["M9", 325.676, 125.000],
  ["M9", 325.676, 127.000],
  ["M9", 325.676, 129.000],
  ["M9", 325.676, 131.000],
  ["M9", 325.676, 133.000],
  ["M9", 325.676, 167.000],
  ["M9", 325.676, 169.000],
  ["M9", 325.676, 171.000],
  ["M9", 325.676, 173.000],
  ["M9", 325.676, 175.000],
  ["M9", 325.676, 177.000],
  ["M9", 325.676, 179.000],
  ["M9", 379.172, 17.000],
  ["M9", 379.172, 19.000],
  ["M9", 379.172, 21.000],
  ["M9", 379.172, 23.000],
  ["M9", 379.172, 25.000],
  ["M9", 379.172, 27.000],
  ["M9", 379.172, 29.000],
  ["M9", 379.172, 31.000],
  ["M9", 379.172, 33.000],
  ["M9", 370.256, 17.000],
  ["M9", 370.256, 19.000],
  ["M9", 370.256, 21.000],
  ["M9", 370.256, 23.000],
  ["M9", 370.256, 25.000],
  ["M9", 370.256, 27.000],
  ["M9", 370.256, 29.000],
  ["M9", 370.256, 31.000],
  ["M9", 370.256, 33.000],
  ["M9", 379.172, 67.000],
  ["M9", 379.172, 69.000],
  ["M9", 379.172, 71.000],
  ["M9", 379.172, 73.000],
  ["M9", 379.172, 75.000],
  ["M9", 379.172, 77.000],
  ["M9", 379.172, 79.000],
  ["M9", 379.172, 81.000],
  ["M9", 379.172, 83.000],
  ["M9", 370.256, 67.000],
  ["M9", 370.256, 69.000],
  ["M9", 370.256, 71.000],
  ["M9", 370.256, 73.000],
  ["M9", 370.256, 75.000],
  ["M9", 370.256, 77.000],
  ["M9", 370.256, 79.000],
  ["M9", 370.256, 81.000],
  ["M9", 370.256, 83.000],
  ["M9", 379.172, 117.000],
  ["M9", 379.172, 119.000],
  ["M9", 379.172, 121.000],
  ["M9", 379.172, 123.000],
  ["M9", 379.172, 125.000],
  ["M9", 379.172, 127.000],
  ["M9", 379.172, 129.000],
  ["M9", 379.172, 131.000],
  ["M9", 379.172, 133.000],
  ["M9", 370.256, 117.000],
  ["M9", 370.256, 119.000],
  ["M9", 370.256, 121.000],
  ["M9", 370.256, 123.000],
  ["M9", 370.256, 125.000],
  ["M9", 370.256, 127.000],
  ["M9", 370.256, 129.000],
  ["M9", 370.256, 131.000],
  ["M9", 370.256, 133.000],
  ["M9", 379.172, 167.000],
  ["M9", 379.172, 169.000],
  ["M9", 379.172, 171.000],
  ["M9", 379.172, 173.000],
  ["M9", 379.172, 175.000],
  ["M9", 379.172, 177.000],
  ["M9", 379.172, 179.000],
  ["M9", 370.256, 167.000],
  ["M9", 370.256, 169.000],
  ["M9", 370.256, 171.000],
  ["M9", 370.256, 173.000],
  ["M9", 370.256, 175.000],
  ["M9", 370.256, 177.000],
  ["M9", 370.256, 179.000],
  ["M9", 432.668, 17.000],
  ["M9", 432.668, 19.000],
  ["M9", 432.668, 21.000],
  ["M9", 432.668, 23.000],
  ["M9", 432.668, 25.000],
  ["M9", 432.668, 27.000],
  ["M9", 432.668, 29.000],
  ["M9", 432.668, 31.000],
  ["M9", 432.668, 33.000],
  ["M9", 423.752, 17.000],
  ["M9", 423.752, 19.000],
  ["M9", 423.752, 21.000],
  ["M9", 423.752, 23.000],
  ["M9", 423.752, 25.000],
  ["M9", 423.752, 27.000],
  ["M9", 423.752, 29.000],
  ["M9", 423.752, 31.000],
  ["M9", 423.752, 33.000],
  ["M9", 432.668, 67.000],
  ["M9", 432.668, 69.000],
  ["M9", 432.668, 71.000],
  ["M9", 432.668, 73.000],
  ["M9", 432.668, 75.000],
  ["M9", 432.668, 77.000],
  ["M9", 432.668, 79.000],
  ["M9", 432.668, 81.000],
  ["M9", 432.668, 83.000],
  ["M9", 423.752, 67.000],
  ["M9", 423.752, 69.000],
  ["M9", 423.752, 71.000],
  ["M9", 423.752, 73.000],
  ["M9", 423.752, 75.000],
  ["M9", 423.752, 77.000],
  ["M9", 423.752, 79.000],
  ["M9", 423.752, 81.000],
  ["M9", 423.752, 83.000],
  ["M9", 432.668, 117.000],
  ["M9", 432.668, 119.000],
  ["M9", 432.668, 121.000],
  ["M9", 432.668, 123.000],
  ["M9", 432.668, 125.000],
  ["M9", 432.668, 127.000],
  ["M9", 432.668, 129.000],
  ["M9", 432.668, 131.000],
  ["M9", 432.668, 133.000],
  ["M9", 423.752, 117.000],
  ["M9", 423.752, 119.000],
  ["M9", 423.752, 121.000],
  ["M9", 423.752, 123.000],
  ["M9", 423.752, 125.000],
  ["M9", 423.752, 127.000],
  ["M9", 423.752, 129.000],
  ["M9", 423.752, 131.000],
  ["M9", 423.752, 133.000],
  ["M9", 432.668, 167.000],
  ["M9", 432.668, 169.000],
  ["M9", 432.668, 171.000],
  ["M9", 432.668, 173.000],
  ["M9", 432.668, 175.000],
  ["M9", 432.668, 177.000],
  ["M9", 432.668, 179.000],
  ["M9", 423.752, 167.000],
  ["M9", 423.752, 169.000],
  ["M9", 423.752, 171.000],
  ["M9", 423.752, 173.000],
  ["M9", 423.752, 175.000],
  ["M9", 423.752, 177.000],
  ["M9", 423.752, 179.000],
  ["M9", 477.248, 17.000],
  ["M9", 477.248, 19.000],
  ["M9", 477.248, 21.000],
  ["M9", 477.248, 23.000],
  ["M9", 477.248, 25.000],
  ["M9", 477.248, 27.000],
  ["M9", 477.248, 29.000],
  ["M9", 477.248, 31.000],
  ["M9", 477.248, 33.000],
  ["M9", 468.332, 17.000],
  ["M9", 468.332, 19.000],
  ["M9", 468.332, 21.000],
  ["M9", 468.332, 23.000],
  ["M9", 468.332, 25.000],
  ["M9", 468.332, 27.000],
  ["M9", 468.332, 29.000],
  ["M9", 468.332, 31.000],
  ["M9", 468.332, 33.000],
  ["M9", 477.248, 67.000],
  ["M9", 477.248, 69.000],
  ["M9", 477.248, 71.000],
  ["M9", 477.248, 73.000],
  ["M9", 477.248, 75.000],
  ["M9", 477.248, 77.000],
  ["M9", 477.248, 79.000],
  ["M9", 477.248, 81.000],
  ["M9", 477.248, 83.000],
  ["M9", 468.332, 67.000],
  ["M9", 468.332, 69.000],
  ["M9", 468.332, 71.000],
  ["M9", 468.332, 73.000],
  ["M9", 468.332, 75.000],
  ["M9", 468.332, 77.000],
  ["M9", 468.332, 79.000],
  ["M9", 468.332, 81.000],
  ["M9", 468.332, 83.000],
  ["M9", 477.248, 117.000],
  ["M9", 477.248, 119.000],
  ["M9", 477.248, 121.000],
  ["M9", 477.248, 123.000],
  ["M9", 477.248, 125.000],
  ["M9", 477.248, 127.000],
  ["M9", 477.248, 129.000],
  ["M9", 477.248, 131.000],
  ["M9", 477.248, 133.000],
  ["M9", 468.332, 117.000],
  ["M9", 468.332, 119.000],
  ["M9", 468.332, 121.000],
  ["M9", 468.332, 123.000],
  ["M9", 468.332, 125.000],
  ["M9", 468.332, 127.000],
  ["M9", 468.332, 129.000],
  ["M9", 468.332, 131.000],
  ["M9", 468.332, 133.000],
  ["M9", 477.248, 167.000],
  ["M9", 477.248, 169.000],
  ["M9", 477.248, 171.000],
  ["M9", 477.248, 173.000],
  ["M9", 477.248, 175.000],
  ["M9", 477.248, 177.000],
  ["M9", 477.248, 179.000],
  ["M9", 468.332, 167.000],
  ["M9", 468.332, 169.000],
  ["M9", 468.332, 171.000],
  ["M9", 468.332, 173.000],
  ["M9", 468.332, 175.000],
  ["M9", 468.332, 177.000],
  ["M9", 468.332, 179.000],
  ["M9", 530.744, 17.000],
  ["M9", 530.744, 19.000],
  ["M9", 530.744, 21.000],
  ["M9", 530.744, 23.000],
  ["M9", 530.744, 25.000],
  ["M9", 530.744, 27.000],
  ["M9", 530.744, 29.000],
  ["M9", 530.744, 31.000],
  ["M9", 530.744, 33.000],
  ["M9", 521.828, 17.000],
  ["M9", 521.828, 19.000],
  ["M9", 521.828, 21.000],
  ["M9", 521.828, 23.000],
  ["M9", 521.828, 25.000],
  ["M9", 521.828, 27.000],
  ["M9", 521.828, 29.000],
  ["M9", 521.828, 31.000],
  ["M9", 521.828, 33.000],
  ["M9", 530.744, 67.000],
  ["M9", 530.744, 69.000],
  ["M9", 530.744, 71.000],
  ["M9", 530.744, 73.000],
  ["M9", 530.744, 75.000],
  ["M9", 530.744, 77.000],
  ["M9", 530.744, 79.000],
  ["M9", 530.744, 81.000],
  ["M9", 530.744, 83.000],
  ["M9", 521.828, 67.000],
  ["M9", 521.828, 69.000],
  ["M9", 521.828, 71.000],
  ["M9", 521.828, 73.000],
  ["M9", 521.828, 75.000],
  ["M9", 521.828, 77.000],
  ["M9", 521.828, 79.000],
  ["M9", 521.828, 81.000],
  ["M9", 521.828, 83.000],
  ["M9", 530.744, 117.000],
  ["M9", 530.744, 119.000],
  ["M9", 530.744, 121.000],
  ["M9", 530.744, 123.000],
  ["M9", 530.744, 125.000],
  ["M9", 530.744, 127.000],
  ["M9", 530.744, 129.000],
  ["M9", 530.744, 131.000],
  ["M9", 530.744, 133.000],
  ["M9", 521.828, 117.000],
  ["M9", 521.828, 119.000],
  ["M9", 521.828, 121.000],
  ["M9", 521.828, 123.000],
  ["M9", 521.828, 125.000],
  ["M9", 521.828, 127.000],
  ["M9", 521.828, 129.000],
  ["M9", 521.828, 131.000],
  ["M9", 521.828, 133.000],
  ["M9", 530.744, 167.000],
  ["M9", 530.744, 169.000],
  ["M9", 530.744, 171.000],
  ["M9", 530.744, 173.000],
  ["M9", 530.744, 175.000],
  ["M9", 530.744, 177.000],
  ["M9", 530.744, 179.000],
  ["M9", 521.828, 167.000],
  ["M9", 521.828, 169.000],
  ["M9", 521.828, 171.000],
  ["M9", 521.828, 173.000],
  ["M9", 521.828, 175.000],
  ["M9", 521.828, 177.000],
  ["M9", 521.828, 179.000],
  ["M9", 575.324, 17.000],
  ["M9", 575.324, 19.000],
  ["M9", 575.324, 21.000],
  ["M9", 575.324, 23.000],
  ["M9", 575.324, 25.000],
  ["M9", 575.324, 27.000],
  ["M9", 575.324, 29.000],
  ["M9", 575.324, 31.000],
  ["M9", 575.324, 33.000],
  ["M9", 575.324, 67.000],
  ["M9", 575.324, 69.000],
  ["M9", 575.324, 71.000],
  ["M9", 575.324, 73.000],
  ["M9", 575.324, 75.000],
  ["M9", 575.324, 77.000],
  ["M9", 575.324, 79.000],
  ["M9", 575.324, 81.000],
  ["M9", 575.324, 83.000],
  ["M9", 575.324, 117.000],
  ["M9", 575.324, 119.000],
  ["M9", 575.324, 121.000],
  ["M9", 575.324, 123.000],
  ["M9", 575.324, 125.000],
  ["M9", 575.324, 127.000],
  ["M9", 575.324, 129.000],
  ["M9", 575.324, 131.000],
  ["M9", 575.324, 133.000],
  ["M9", 575.324, 167.000],
  ["M9", 575.324, 169.000],
  ["M9", 575.324, 171.000],
  ["M9", 575.324, 173.000],
  ["M9", 575.324, 175.000],
  ["M9", 575.324, 177.000],
  ["M9", 575.324, 179.000],
  ["M9", 628.820, 17.000],
  ["M9", 628.820, 19.000],
  ["M9", 628.820, 21.000],
  ["M9", 628.820, 23.000],
  ["M9", 628.820, 25.000],
  ["M9", 628.820, 27.000],
  ["M9", 628.820, 29.000],
  ["M9", 628.820, 31.000],
  ["M9", 628.820, 33.000],
  ["M9", 619.904, 17.000],
  ["M9", 619.904, 19.000],
  ["M9", 619.904, 21.000],
  ["M9", 619.904, 23.000],
  ["M9", 619.904, 25.000],
  ["M9", 619.904, 27.000],
  ["M9", 619.904, 29.000],
  ["M9", 619.904, 31.000],
  ["M9", 619.904, 33.000],
  ["M9", 628.820, 67.000],
  ["M9", 628.820, 69.000],
  ["M9", 628.820, 71.000],
  ["M9", 628.820, 73.000],
  ["M9", 628.820, 75.000],
  ["M9", 628.820, 77.000],
  ["M9", 628.820, 79.000],
  ["M9", 628.820, 81.000],
  ["M9", 628.820, 83.000],
  ["M9", 619.904, 67.000],
  ["M9", 619.904, 69.000],
  ["M9", 619.904, 71.000],
  ["M9", 619.904, 73.000],
  ["M9", 619.904, 75.000],
  ["M9", 619.904, 77.000],
  ["M9", 619.904, 79.000],
  ["M9", 619.904, 81.000],
  ["M9", 619.904, 83.000],
  ["M9", 628.820, 117.000],
  ["M9", 628.820, 119.000],
  ["M9", 628.820, 121.000],
  ["M9", 628.820, 123.000],
  ["M9", 628.820, 125.000],
  ["M9", 628.820, 127.000],
  ["M9", 628.820, 129.000],
  ["M9", 628.820, 131.000],
  ["M9", 628.820, 133.000],
  ["M9", 619.904, 117.000],
  ["M9", 619.904, 119.000],
  ["M9", 619.904, 121.000],
  ["M9", 619.904, 123.000],
  ["M9", 619.904, 125.000],
  ["M9", 619.904, 127.000],
  ["M9", 619.904, 129.000],
  ["M9", 619.904, 131.000],
  ["M9", 619.904, 133.000],
  ["M9", 628.820, 167.000],
  ["M9", 628.820, 169.000],
  ["M9", 628.820, 171.000],
  ["M9", 628.820, 173.000],
  ["M9", 628.820, 175.000],
  ["M9", 628.820, 177.000],
  ["M9", 628.820, 179.000],
  ["M9", 619.904, 167.000],
  ["M9", 619.904, 169.000],
  ["M9", 619.904, 171.000],
  ["M9", 619.904, 173.000],
  ["M9", 619.904, 175.000],
  ["M9", 619.904, 177.000],
  ["M9", 619.904, 179.000],
  ["M9", 682.316, 17.000],
  ["M9", 682.316, 19.000],
  ["M9", 682.316, 21.000],
  ["M9", 682.316, 23.000],
  ["M9", 682.316, 25.000],
  ["M9", 682.316, 27.000],
  ["M9", 682.316, 29.000],
  ["M9", 682.316, 31.000],
  ["M9", 682.316, 33.000],
  ["M9", 673.400, 17.000],
  ["M9", 673.400, 19.000],
  ["M9", 673.400, 21.000],
  ["M9", 673.400, 23.000],
  ["M9", 673.400, 25.000],
  ["M9", 673.400, 27.000],
  ["M9", 673.400, 29.000],
  ["M9", 673.400, 31.000],
  ["M9", 673.400, 33.000],
  ["M9", 682.316, 67.000],
  ["M9", 682.316, 69.000],
  ["M9", 682.316, 71.000],
  ["M9", 682.316, 73.000],
  ["M9", 682.316, 75.000],
  ["M9", 682.316, 77.000],
  ["M9", 682.316, 79.000],
  ["M9", 682.316, 81.000],
  ["M9", 682.316, 83.000],
  ["M9", 673.400, 67.000],
  ["M9", 673.400, 69.000],
  ["M9", 673.400, 71.000],
  ["M9", 673.400, 73.000],
  ["M9", 673.400, 75.000],
  ["M9", 673.400, 77.000],
  ["M9", 673.400, 79.000],
  ["M9", 673.400, 81.000],
  ["M9", 673.400, 83.000],
  ["M9", 682.316, 117.000],
  ["M9", 682.316, 119.000],
  ["M9", 682.316, 121.000],
  ["M9", 682.316, 123.000],
  ["M9", 682.316, 125.000],
  ["M9", 682.316, 127.000],
  ["M9", 682.316, 129.000],
  ["M9", 682.316, 131.000],
  ["M9", 682.316, 133.000],
  ["M9", 673.400, 117.000],
  ["M9", 673.400, 119.000],
  ["M9", 673.400, 121.000],
  ["M9", 673.400, 123.000],
  ["M9", 673.400, 125.000],
  ["M9", 673.400, 127.000],
  ["M9", 673.400, 129.000],
  ["M9", 673.400, 131.000],
  ["M9", 673.400, 133.000],
  ["M9", 682.316, 167.000],
  ["M9", 682.316, 169.000],
  ["M9", 682.316, 171.000],
  ["M9", 682.316, 173.000],
  ["M9", 682.316, 175.000],
  ["M9", 682.316, 177.000],
  ["M9", 682.316, 179.000],
  ["M9", 673.400, 167.000],
  ["M9", 673.400, 169.000],
  ["M9", 673.400, 171.000],
  ["M9", 673.400, 173.000],
  ["M9", 673.400, 175.000],
  ["M9", 673.400, 177.000],
  ["M9", 673.400, 179.000],
  ["M9", 717.980, 17.000],
  ["M9", 717.980, 19.000],
  ["M9", 717.980, 21.000],
  ["M9", 717.980, 23.000],
  ["M9", 717.980, 25.000],
  ["M9", 717.980, 27.000],
  ["M9", 717.980, 29.000],
  ["M9", 717.980, 31.000],
  ["M9", 717.980, 33.000],
  ["M9", 717.980, 67.000],
  ["M9", 717.980, 69.000],
  ["M9", 717.980, 71.000],
  ["M9", 717.980, 73.000],
  ["M9", 717.980, 75.000],
  ["M9", 717.980, 77.000],
  ["M9", 717.980, 79.000],
  ["M9", 717.980, 81.000],
  ["M9", 717.980, 83.000],
  ["M9", 717.980, 117.000],
  ["M9", 717.980, 119.000],
  ["M9", 717.980, 121.000],
  ["M9", 717.980, 123.000],
  ["M9", 717.980, 125.000],
  ["M9", 717.980, 127.000],
  ["M9", 717.980, 129.000],
  ["M9", 717.980, 131.000],
  ["M9", 717.980, 133.000],
  ["M9", 717.980, 167.000],
  ["M9", 717.980, 169.000],
  ["M9", 717.980, 171.000],
  ["M9", 717.980, 173.000],
  ["M9", 717.980, 175.000],
  ["M9", 717.980, 177.000],
  ["M9", 717.980, 179.000],
]
sources.VSS = [
  ["M9", 51.880, 42.000],
  ["M9", 51.880, 44.000],
  ["M9", 51.880, 46.000],
  ["M9", 51.880, 48.000],
  ["M9", 51.880, 50.000],
  ["M9", 51.880, 52.000],
  ["M9", 51.880, 54.000],
  ["M9", 51.880, 56.000],
  ["M9", 51.880, 58.000],
  ["M9", 42.964, 42.000],
  ["M9", 42.964, 44.000],
  ["M9", 42.964, 46.000],
  ["M9", 42.964, 48.000],
  ["M9", 42.964, 50.000],
  ["M9", 42.964, 52.000],
  ["M9", 42.964, 54.000],
  ["M9", 42.964, 56.000],
  ["M9", 42.964, 58.000],
  ["M9", 51.880, 92.000],
  ["M9", 51.880, 94.000],
  ["M9", 51.880, 96.000],
  ["M9", 51.880, 98.000],
  ["M9", 51.880, 100.000],
  ["M9", 51.880, 102.000],
  ["M9", 51.880, 104.000],
  ["M9", 51.880, 106.000],
  ["M9", 51.880, 108.000],
  ["M9", 42.964, 92.000],
  ["M9", 42.964, 94.000],
  ["M9", 42.964, 96.000],
  ["M9", 42.964, 98.000],
  ["M9", 42.964, 100.000],
  ["M9", 42.964, 102.000],
  ["M9", 42.964, 104.000],
  ["M9", 42.964, 106.000],
  ["M9", 42.964, 108.000],
  ["M9", 51.880, 142.000],
  ["M9", 51.880, 144.000],
  ["M9", 51.880, 146.000],
  ["M9", 51.880, 148.000],
  ["M9", 51.880, 150.000],
  ["M9", 51.880, 152.000],
  ["M9", 51.880, 154.000],
  ["M9", 51.880, 156.000],
  ["M9", 51.880, 158.000],
  ["M9", 42.964, 142.000],
  ["M9", 42.964, 144.000],
  ["M9", 42.964, 146.000],
  ["M9", 42.964, 148.000],
  ["M9", 42.964, 150.000],
  ["M9", 42.964, 152.000],
  ["M9", 42.964, 154.000],
  ["M9", 42.964, 156.000],
  ["M9", 42.964, 158.000],
  ["M9", 105.376, 42.000],
  ["M9", 105.376, 44.000],
  ["M9", 105.376, 46.000],
  ["M9", 105.376, 48.000],
  ["M9", 105.376, 50.000],
  ["M9", 105.376, 52.000],
  ["M9", 105.376, 54.000],
  ["M9", 105.376, 56.000],
  ["M9", 105.376, 58.000],
  ["M9", 96.460, 42.000],
  ["M9", 96.460, 44.000],
  ["M9", 96.460, 46.000],
  ["M9", 96.460, 48.000],
  ["M9", 96.460, 50.000],
  ["M9", 96.460, 52.000],
  ["M9", 96.460, 54.000],
  ["M9", 96.460, 56.000],
  ["M9", 96.460, 58.000],
  ["M9", 105.376, 92.000],
  ["M9", 105.376, 94.000],
  ["M9", 105.376, 96.000],
  ["M9", 105.376, 98.000],
  ["M9", 105.376, 100.000],
  ["M9", 105.376, 102.000],
  ["M9", 105.376, 104.000],
  ["M9", 105.376, 106.000],
  ["M9", 105.376, 108.000],
  ["M9", 96.460, 92.000],
  ["M9", 96.460, 94.000],
  ["M9", 96.460, 96.000],
  ["M9", 96.460, 98.000],
  ["M9", 96.460, 100.000],
  ["M9", 96.460, 102.000],
  ["M9", 96.460, 104.000],
  ["M9", 96.460, 106.000],
  ["M9", 96.460, 108.000],
  ["M9", 105.376, 142.000],
  ["M9", 105.376, 144.000],
  ["M9", 105.376, 146.000],
  ["M9", 105.376, 148.000],
  ["M9", 105.376, 150.000],
  ["M9", 105.376, 152.000],
  ["M9", 105.376, 154.000],
  ["M9", 105.376, 156.000],
  ["M9", 105.376, 158.000],
  ["M9", 96.460, 142.000],
  ["M9", 96.460, 144.000],
  ["M9", 96.460, 146.000],
  ["M9", 96.460, 148.000],
  ["M9", 96.460, 150.000],
  ["M9", 96.460, 152.000],
  ["M9", 96.460, 154.000],
  ["M9", 96.460, 156.000],
  ["M9", 96.460, 158.000],
  ["M9", 149.956, 42.000],
  ["M9", 149.956, 44.000],
  ["M9", 149.956, 46.000],
  ["M9", 149.956, 48.000],
  ["M9", 149.956, 50.000],
  ["M9", 149.956, 52.000],
  ["M9", 149.956, 54.000],
  ["M9", 149.956, 56.000],
  ["M9", 149.956, 58.000],
  ["M9", 149.956, 92.000],
  ["M9", 149.956, 94.000],
  ["M9", 149.956, 96.000],
  ["M9", 149.956, 98.000],
  ["M9", 149.956, 100.000],
  ["M9", 149.956, 102.000],
  ["M9", 149.956, 104.000],
  ["M9", 149.956, 106.000],
  ["M9", 149.956, 108.000],
  ["M9", 149.956, 142.000],
  ["M9", 149.956, 144.000],
  ["M9", 149.956, 146.000],
  ["M9", 149.956, 148.000],
  ["M9", 149.956, 150.000],
  ["M9", 149.956, 152.000],
  ["M9", 149.956, 154.000],
  ["M9", 149.956, 156.000],
  ["M9", 149.956, 158.000],
  ["M9", 203.452, 42.000],
  ["M9", 203.452, 44.000],
  ["M9", 203.452, 46.000],
  ["M9", 203.452, 48.000],
  ["M9", 203.452, 50.000],
  ["M9", 203.452, 52.000],
  ["M9", 203.452, 54.000],
  ["M9", 203.452, 56.000],
  ["M9", 203.452, 58.000],
  ["M9", 194.536, 42.000],
  ["M9", 194.536, 44.000],
  ["M9", 194.536, 46.000],
  ["M9", 194.536, 48.000],
  ["M9", 194.536, 50.000],
  ["M9", 194.536, 52.000],
  ["M9", 194.536, 54.000],
  ["M9", 194.536, 56.000],
  ["M9", 194.536, 58.000],
  ["M9", 203.452, 92.000],
  ["M9", 203.452, 94.000],
  ["M9", 203.452, 96.000],
  ["M9", 203.452, 98.000],
  ["M9", 203.452, 100.000],
  ["M9", 203.452, 102.000],
  ["M9", 203.452, 104.000],
  ["M9", 203.452, 106.000],
  ["M9", 203.452, 108.000],
  ["M9", 194.536, 92.000],
  ["M9", 194.536, 94.000],
  ["M9", 194.536, 96.000],
  ["M9", 194.536, 98.000],
  ["M9", 194.536, 100.000],
  ["M9", 194.536, 102.000],
  ["M9", 194.536, 104.000],
  ["M9", 194.536, 106.000],
  ["M9", 194.536, 108.000],
  ["M9", 203.452, 142.000],
  ["M9", 203.452, 144.000],
  ["M9", 203.452, 146.000],
  ["M9", 203.452, 148.000],
  ["M9", 203.452, 150.000],
  ["M9", 203.452, 152.000],
  ["M9", 203.452, 154.000],
  ["M9", 203.452, 156.000],
  ["M9", 203.452, 158.000],
  ["M9", 194.536, 142.000],
  ["M9", 194.536, 144.000],
  ["M9", 194.536, 146.000],
  ["M9", 194.536, 148.000],
  ["M9", 194.536, 150.000],
  ["M9", 194.536, 152.000],
  ["M9", 194.536, 154.000],
  ["M9", 194.536, 156.000],
  ["M9", 194.536, 158.000],
  ["M9", 256.948, 42.000],
  ["M9", 256.948, 44.000],
  ["M9", 256.948, 46.000],
  ["M9", 256.948, 48.000],
  ["M9", 256.948, 50.000],
  ["M9", 256.948, 52.000],
  ["M9", 256.948, 54.000],
  ["M9", 256.948, 56.000],
  ["M9", 256.948, 58.000],
  ["M9", 248.032, 42.000],
  ["M9", 248.032, 44.000],
  ["M9", 248.032, 46.000],
  ["M9", 248.032, 48.000],
  ["M9", 248.032, 50.000],
  ["M9", 248.032, 52.000],
  ["M9", 248.032, 54.000],
  ["M9", 248.032, 56.000],
  ["M9", 248.032, 58.000],
  ["M9", 256.948, 92.000],
  ["M9", 256.948, 94.000],
  ["M9", 256.948, 96.000],
  ["M9", 256.948, 98.000],
  ["M9", 256.948, 100.000],
  ["M9", 256.948, 102.000],
  ["M9", 256.948, 104.000],
  ["M9", 256.948, 106.000],
  ["M9", 256.948, 108.000],
  ["M9", 248.032, 92.000],
  ["M9", 248.032, 94.000],
  ["M9", 248.032, 96.000],
  ["M9", 248.032, 98.000],
  ["M9", 248.032, 100.000],
  ["M9", 248.032, 102.000],
  ["M9", 248.032, 104.000],
  ["M9", 248.032, 106.000],
  ["M9", 248.032, 108.000],
  ["M9", 256.948, 142.000],
  ["M9", 256.948, 144.000],
  ["M9", 256.948, 146.000],
  ["M9", 256.948, 148.000],
  ["M9", 256.948, 150.000],
  ["M9", 256.948, 152.000],
  ["M9", 256.948, 154.000],
  ["M9", 256.948, 156.000],
  ["M9", 256.948, 158.000],
  ["M9", 248.032, 142.000],
  ["M9", 248.032, 144.000],
  ["M9", 248.032, 146.000],
  ["M9", 248.032, 148.000],
  ["M9", 248.032, 150.000],
  ["M9", 248.032, 152.000],
  ["M9", 248.032, 154.000],
  ["M9", 248.032, 156.000],
  ["M9", 248.032, 158.000],
  ["M9", 301.528, 42.000],
  ["M9", 301.528, 44.000],
  ["M9", 301.528, 46.000],
  ["M9", 301.528, 48.000],
  ["M9", 301.528, 50.000],
  ["M9", 301.528, 52.000],
  ["M9", 301.528, 54.000],
  ["M9", 301.528, 56.000],
  ["M9", 301.528, 58.000],
  ["M9", 292.612, 42.000],
  ["M9", 292.612, 44.000],
  ["M9", 292.612, 46.000],
  ["M9", 292.612, 48.000],
  ["M9", 292.612, 50.000],
  ["M9", 292.612, 52.000],
  ["M9", 292.612, 54.000],
  ["M9", 292.612, 56.000],
  ["M9", 292.612, 58.000],
  ["M9", 301.528, 92.000],
  ["M9", 301.528, 94.000],
  ["M9", 301.528, 96.000],
  ["M9", 301.528, 98.000],
  ["M9", 301.528, 100.000],
  ["M9", 301.528, 102.000],
  ["M9", 301.528, 104.000],
  ["M9", 301.528, 106.000],
  ["M9", 301.528, 108.000],
  ["M9", 292.612, 92.000],
  ["M9", 292.612, 94.000],
  ["M9", 292.612, 96.000],
  ["M9", 292.612, 98.000],
  ["M9", 292.612, 100.000],
  ["M9", 292.612, 102.000],
  ["M9", 292.612, 104.000],
  ["M9", 292.612, 106.000],
  ["M9", 292.612, 108.000],
  ["M9", 301.528, 142.000],
  ["M9", 301.528, 144.000],
  ["M9", 301.528, 146.000],
  ["M9", 301.528, 148.000],
  ["M9", 301.528, 150.000],
  ["M9", 301.528, 152.000],
  ["M9", 301.528, 154.000],
  ["M9", 301.528, 156.000],
  ["M9", 301.528, 158.000],
  ["M9", 292.612, 142.000],
  ["M9", 292.612, 144.000],
  ["M9", 292.612, 146.000],
  ["M9", 292.612, 148.000],
  ["M9", 292.612, 150.000],
  ["M9", 292.612, 152.000],
  ["M9", 292.612, 154.000],
  ["M9", 292.612, 156.000],
  ["M9", 292.612, 158.000],
  ["M9", 355.024, 42.000],
  ["M9", 355.024, 44.000],
  ["M9", 355.024, 46.000],
  ["M9", 355.024, 48.000],
  ["M9", 355.024, 50.000],
  ["M9", 355.024, 52.000],
  ["M9", 355.024, 54.000],
  ["M9", 355.024, 56.000],
  ["M9", 355.024, 58.000],
  ["M9", 346.108, 42.000],
  ["M9", 346.108, 44.000],
  ["M9", 346.108, 46.000],
  ["M9", 346.108, 48.000],
  ["M9", 346.108, 50.000],
  ["M9", 346.108, 52.000],
  ["M9", 346.108, 54.000],
  ["M9", 346.108, 56.000],
  ["M9", 346.108, 58.000],
  ["M9", 355.024, 92.000],
  ["M9", 355.024, 94.000],
  ["M9", 355.024, 96.000],
  ["M9", 355.024, 98.000],
  ["M9", 355.024, 100.000],
  ["M9", 355.024, 102.000],
  ["M9", 355.024, 104.000],
  ["M9", 355.024, 106.000],
  ["M9", 355.024, 108.000],
  ["M9", 346.108, 92.000],
  ["M9", 346.108, 94.000],
  ["M9", 346.108, 96.000],
  ["M9", 346.108, 98.000],
  ["M9", 346.108, 100.000],
  ["M9", 346.108, 102.000],
  ["M9", 346.108, 104.000],
  ["M9", 346.108, 106.000],
  ["M9", 346.108, 108.000],
  ["M9", 355.024, 142.000],
  ["M9", 355.024, 144.000],
  ["M9", 355.024, 146.000],
  ["M9", 355.024, 148.000],
  ["M9", 355.024, 150.000],
  ["M9", 355.024, 152.000],
  ["M9", 355.024, 154.000],
  ["M9", 355.024, 156.000],
  ["M9", 355.024, 158.000],
  ["M9", 346.108, 142.000],
  ["M9", 346.108, 144.000],
  ["M9", 346.108, 146.000],
  ["M9", 346.108, 148.000],
  ["M9", 346.108, 150.000],
  ["M9", 346.108, 152.000],
  ["M9", 346.108, 154.000],
  ["M9", 346.108, 156.000],
  ["M9", 346.108, 158.000],
  ["M9", 399.604, 42.000],
  ["M9", 399.604, 44.000],
  ["M9", 399.604, 46.000],
  ["M9", 399.604, 48.000],
  ["M9", 399.604, 50.000],
  ["M9", 399.604, 52.000],
  ["M9", 399.604, 54.000],
  ["M9", 399.604, 56.000],
  ["M9", 399.604, 58.000],
  ["M9", 399.604, 92.000],
  ["M9", 399.604, 94.000],
  ["M9", 399.604, 96.000],
  ["M9", 399.604, 98.000],
  ["M9", 399.604, 100.000],
  ["M9", 399.604, 102.000],
  ["M9", 399.604, 104.000],
  ["M9", 399.604, 106.000],
  ["M9", 399.604, 108.000],
  ["M9", 399.604, 142.000],
  ["M9", 399.604, 144.000],
  ["M9", 399.604, 146.000],
  ["M9", 399.604, 148.000],
  ["M9", 399.604, 150.000],
  ["M9", 399.604, 152.000],
  ["M9", 399.604, 154.000],
  ["M9", 399.604, 156.000],
  ["M9", 399.604, 158.000],
  ["M9", 453.100, 42.000],
  ["M9", 453.100, 44.000],
  ["M9", 453.100, 46.000],
  ["M9", 453.100, 48.000],
  ["M9", 453.100, 50.000],
  ["M9", 453.100, 52.000],
  ["M9", 453.100, 54.000],
  ["M9", 453.100, 56.000],
  ["M9", 453.100, 58.000],
  ["M9", 444.184, 42.000],
  ["M9", 444.184, 44.000],
  ["M9", 444.184, 46.000],
  ["M9", 444.184, 48.000],
  ["M9", 444.184, 50.000],
  ["M9", 444.184, 52.000],
  ["M9", 444.184, 54.000],
  ["M9", 444.184, 56.000],
  ["M9", 444.184, 58.000],
  ["M9", 453.100, 92.000],
  ["M9", 453.100, 94.000],
  ["M9", 453.100, 96.000],
  ["M9", 453.100, 98.000],
  ["M9", 453.100, 100.000],
  ["M9", 453.100, 102.000],
  ["M9", 453.100, 104.000],
  ["M9", 453.100, 106.000],
  ["M9", 453.100, 108.000],
  ["M9", 444.184, 92.000],
  ["M9", 444.184, 94.000],
  ["M9", 444.184, 96.000],
  ["M9", 444.184, 98.000],
  ["M9", 444.184, 100.000],
  ["M9", 444.184, 102.000],
  ["M9", 444.184, 104.000],
  ["M9", 444.184, 106.000],
  ["M9", 444.184, 108.000],
  ["M9", 453.100, 142.000],
  ["M9", 453.100, 144.000],
  ["M9", 453.100, 146.000],
  ["M9", 453.100, 148.000],
  ["M9", 453.100, 150.000],
  ["M9", 453.100, 152.000],
  ["M9", 453.100, 154.000],
  ["M9", 453.100, 156.000],
  ["M9", 453.100, 158.000],
  ["M9", 444.184, 142.000],
  ["M9", 444.184, 144.000],
  ["M9", 444.184, 146.000],
  ["M9", 444.184, 148.000],
  ["M9", 444.184, 150.000],
  ["M9", 444.184, 152.000],
  ["M9", 444.184, 154.000],
  ["M9", 444.184, 156.000],
  ["M9", 444.184, 158.000],
  ["M9", 506.596, 42.000],
  ["M9", 506.596, 44.000],
  ["M9", 506.596, 46.000],
  ["M9", 506.596, 48.000],
  ["M9", 506.596, 50.000],
  ["M9", 506.596, 52.000],
  ["M9", 506.596, 54.000],
  ["M9", 506.596, 56.000],
  ["M9", 506.596, 58.000],
  ["M9", 497.680, 42.000],
  ["M9", 497.680, 44.000],
  ["M9", 497.680, 46.000],
  ["M9", 497.680, 48.000],
  ["M9", 497.680, 50.000],
  ["M9", 497.680, 52.000],
  ["M9", 497.680, 54.000],
  ["M9", 497.680, 56.000],
  ["M9", 497.680, 58.000],
  ["M9", 506.596, 92.000],
  ["M9", 506.596, 94.000],
  ["M9", 506.596, 96.000],
  ["M9", 506.596, 98.000],
  ["M9", 506.596, 100.000],
  ["M9", 506.596, 102.000],
  ["M9", 506.596, 104.000],
  ["M9", 506.596, 106.000],
  ["M9", 506.596, 108.000],
  ["M9", 497.680, 92.000],
  ["M9", 497.680, 94.000],
  ["M9", 497.680, 96.000],
  ["M9", 497.680, 98.000],
  ["M9", 497.680, 100.000],
  ["M9", 497.680, 102.000],
  ["M9", 497.680, 104.000],
  ["M9", 497.680, 106.000],
  ["M9", 497.680, 108.000],
  ["M9", 506.596, 142.000],
  ["M9", 506.596, 144.000],
  ["M9", 506.596, 146.000],
  ["M9", 506.596, 148.000],
  ["M9", 506.596, 150.000],
  ["M9", 506.596, 152.000],
  ["M9", 506.596, 154.000],
  ["M9", 506.596, 156.000],
  ["M9", 506.596, 158.000],
  ["M9", 497.680, 142.000],
  ["M9", 497.680, 144.000],
  ["M9", 497.680, 146.000],
  ["M9", 497.680, 148.000],
  ["M9", 497.680, 150.000],
  ["M9", 497.680, 152.000],
  ["M9", 497.680, 154.000],
  ["M9", 497.680, 156.000],
  ["M9", 497.680, 158.000],
  ["M9", 551.176, 42.000],
  ["M9", 551.176, 44.000],
  ["M9", 551.176, 46.000],
  ["M9", 551.176, 48.000],
  ["M9", 551.176, 50.000],
  ["M9", 551.176, 52.000],
  ["M9", 551.176, 54.000],
  ["M9", 551.176, 56.000],
  ["M9", 551.176, 58.000],
  ["M9", 542.260, 42.000],
  ["M9", 542.260, 44.000],
  ["M9", 542.260, 46.000],
  ["M9", 542.260, 48.000],
  ["M9", 542.260, 50.000],
  ["M9", 542.260, 52.000],
  ["M9", 542.260, 54.000],
  ["M9", 542.260, 56.000],
  ["M9", 542.260, 58.000],
  ["M9", 551.176, 92.000],
  ["M9", 551.176, 94.000],
  ["M9", 551.176, 96.000],
  ["M9", 551.176, 98.000],
  ["M9", 551.176, 100.000],
  ["M9", 551.176, 102.000],
  ["M9", 551.176, 104.000],
  ["M9", 551.176, 106.000],
  ["M9", 551.176, 108.000],
  ["M9", 542.260, 92.000],
  ["M9", 542.260, 94.000],
  ["M9", 542.260, 96.000],
  ["M9", 542.260, 98.000],
  ["M9", 542.260, 100.000],
  ["M9", 542.260, 102.000],
  ["M9", 542.260, 104.000],
  ["M9", 542.260, 106.000],
  ["M9", 542.260, 108.000],
  ["M9", 551.176, 142.000],
  ["M9", 551.176, 144.000],
  ["M9", 551.176, 146.000],
  ["M9", 551.176, 148.000],
  ["M9", 551.176, 150.000],
  ["M9", 551.176, 152.000],
  ["M9", 551.176, 154.000],
  ["M9", 551.176, 156.000],
  ["M9", 551.176, 158.000],
  ["M9", 542.260, 142.000],
  ["M9", 542.260, 144.000],
  ["M9", 542.260, 146.000],
  ["M9", 542.260, 148.000],
  ["M9", 542.260, 150.000],
  ["M9", 542.260, 152.000],
  ["M9", 542.260, 154.000],
  ["M9", 542.260, 156.000],
  ["M9", 542.260, 158.000],
  ["M9", 604.672, 42.000],
  ["M9", 604.672, 44.000],
  ["M9", 604.672, 46.000],
  ["M9", 604.672, 48.000],
  ["M9", 604.672, 50.000],
  ["M9", 604.672, 52.000],
  ["M9", 604.672, 54.000],
  ["M9", 604.672, 56.000],
  ["M9", 604.672, 58.000],
  ["M9", 595.756, 42.000],
  ["M9", 595.756, 44.000],
  ["M9", 595.756, 46.000],
  ["M9", 595.756, 48.000],
  ["M9", 595.756, 50.000],
  ["M9", 595.756, 52.000],
  ["M9", 595.756, 54.000],
  ["M9", 595.756, 56.000],
  ["M9", 595.756, 58.000],
  ["M9", 604.672, 92.000],
  ["M9", 604.672, 94.000],
  ["M9", 604.672, 96.000],
  ["M9", 604.672, 98.000],
  ["M9", 604.672, 100.000],
  ["M9", 604.672, 102.000],
  ["M9", 604.672, 104.000],
  ["M9", 604.672, 106.000],
  ["M9", 604.672, 108.000],
  ["M9", 595.756, 92.000],
  ["M9", 595.756, 94.000],
  ["M9", 595.756, 96.000],
  ["M9", 595.756, 98.000],
  ["M9", 595.756, 100.000],
  ["M9", 595.756, 102.000],
  ["M9", 595.756, 104.000],
  ["M9", 595.756, 106.000],
  ["M9", 595.756, 108.000],
  ["M9", 604.672, 142.000],
  ["M9", 604.672, 144.000],
  ["M9", 604.672, 146.000],
  ["M9", 604.672, 148.000],
  ["M9", 604.672, 150.000],
  ["M9", 604.672, 152.000],
  ["M9", 604.672, 154.000],
  ["M9", 604.672, 156.000],
  ["M9", 604.672, 158.000],
  ["M9", 595.756, 142.000],
  ["M9", 595.756, 144.000],
  ["M9", 595.756, 146.000],
  ["M9", 595.756, 148.000],
  ["M9", 595.756, 150.000],
  ["M9", 595.756, 152.000],
  ["M9", 595.756, 154.000],
  ["M9", 595.756, 156.000],
  ["M9", 595.756, 158.000],
  ["M9", 649.252, 42.000],
  ["M9", 649.252, 44.000],
  ["M9", 649.252, 46.000],
  ["M9", 649.252, 48.000],
  ["M9", 649.252, 50.000],
  ["M9", 649.252, 52.000],
  ["M9", 649.252, 54.000],
  ["M9", 649.252, 56.000],
  ["M9", 649.252, 58.000],
  ["M9", 649.252, 92.000],
  ["M9", 649.252, 94.000],
  ["M9", 649.252, 96.000],
  ["M9", 649.252, 98.000],
  ["M9", 649.252, 100.000],
  ["M9", 649.252, 102.000],
  ["M9", 649.252, 104.000],
  ["M9", 649.252, 106.000],
  ["M9", 649.252, 108.000],
  ["M9", 649.252, 142.000],
  ["M9", 649.252, 144.000],
  ["M9", 649.252, 146.000],
  ["M9", 649.252, 148.000],
  ["M9", 649.252, 150.000],
  ["M9", 649.252, 152.000],
  ["M9", 649.252, 154.000],
  ["M9", 649.252, 156.000],
  ["M9", 649.252, 158.000],
  ["M9", 702.748, 42.000],
  ["M9", 702.748, 44.000],
  ["M9", 702.748, 46.000],
  ["M9", 702.748, 48.000],
  ["M9", 702.748, 50.000],
  ["M9", 702.748, 52.000],
  ["M9", 702.748, 54.000],
  ["M9", 702.748, 56.000],
  ["M9", 702.748, 58.000],
  ["M9", 693.832, 42.000],
  ["M9", 693.832, 44.000],
  ["M9", 693.832, 46.000],
  ["M9", 693.832, 48.000],
  ["M9", 693.832, 50.000],
  ["M9", 693.832, 52.000],
  ["M9", 693.832, 54.000],
  ["M9", 693.832, 56.000],
  ["M9", 693.832, 58.000],
  ["M9", 702.748, 92.000],
  ["M9", 702.748, 94.000],
  ["M9", 702.748, 96.000],
  ["M9", 702.748, 98.000],
  ["M9", 702.748, 100.000],
  ["M9", 702.748, 102.000],
  ["M9", 702.748, 104.000],
  ["M9", 702.748, 106.000],
  ["M9", 702.748, 108.000],
  ["M9", 693.832, 92.000],
  ["M9", 693.832, 94.000],
  ["M9", 693.832, 96.000],
  ["M9", 693.832, 98.000],
  ["M9", 693.832, 100.000],
  ["M9", 693.832, 102.000],
  ["M9", 693.832, 104.000],
  ["M9", 693.832, 106.000],
  ["M9", 693.832, 108.000],
  ["M9", 702.748, 142.000],
  ["M9", 702.748, 144.000],
  ["M9", 702.748, 146.000],
  ["M9", 702.748, 148.000],
  ["M9", 702.748, 150.000],
  ["M9", 702.748, 152.000],
  ["M9", 702.748, 154.000],
  ["M9", 702.748, 156.000],
  ["M9", 702.748, 158.000],
  ["M9", 693.832, 142.000],
  ["M9", 693.832, 144.000],
  ["M9", 693.832, 146.000],
  ["M9", 693.832, 148.000],
  ["M9", 693.832, 150.000],
  ["M9", 693.832, 152.000],
  ["M9", 693.832, 154.000],
  ["M9", 693.832, 156.000],
  ["M9", 693.832, 158.000],
]
# End of the generated feed points

