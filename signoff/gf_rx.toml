include = "signoff/gf_rx.limits.toml"
design = "design.json"
patience = 3

# the flow folders of the run under judgement and of its partition
# (-D flow=... -D chan_flow=...)
[vars]
flow = "build/flow"
chan_flow = "build/flow"

[files]
synth = "$flow/gf_rx/results/asap7/gf_rx/base/1_2_yosys.v"
odb = "$flow/gf_rx/results/asap7/gf_rx/base/6_final.odb"
gds = "$flow/gf_rx/results/asap7/gf_rx/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "gf_chan"
lef = "$chan_flow/gf_chan/views/gf_chan.lef"
gds = "$chan_flow/gf_chan/results/asap7/gf_chan/base/6_final.gds"
lib = { slow = "$chan_flow/gf_chan/views/gf_chan_slow.lib", typical = "$chan_flow/gf_chan/views/gf_chan_typical.lib", fast = "$chan_flow/gf_chan/views/gf_chan_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/gf_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gf_rx_shift.sdc"]

# scan ports carry no functional data, and their functional budgets only
# complete the constraints; in shift mode the tester has 40% of the 10 ns
# scan period outside the block on every port
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# inputs from a mid-size buffer; the decoder and the PHYs sit next to the
# block, the AXI4-Lite fabric further away
[[timing.port]]
name = "axi_*"
load_ff = 10

[[timing.port]]
name = "cfg_clk_o"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# the raw resets are asserted at once and released through each domain's
# two-stage reset synchronizer; scan mode bypasses the synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through the core and cfg reset synchronizers"

# every response is OKAY, and the registers are 32-bit words at word
# addresses, so the byte offset is not decoded (write strobes select bytes)
[[allow]]
what = "constant_output"
names = ["axi_bresp*", "axi_rresp*"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32-bit words at word addresses, so the byte offset within a word is not decoded"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"

[power]
# bumps of 16 um, 40 um apart on each rail, centred on the crossings of each
# rail's M8 and M9 straps, each given as points 2 um apart on the M9 strap
# under it (written by scripts/bump_sources.py from the floorplan)
workload = "test=workload"
sources.VDD = [["M9", 31.08, 28.08], ["M9", 31.08, 30.08], ["M9", 31.08, 32.08], ["M9", 31.08, 34.08], ["M9", 31.08, 36.08], ["M9", 31.08, 38.08], ["M9", 31.08, 40.08], ["M9", 31.08, 42.08], ["M9", 31.08, 44.08], ["M9", 31.08, 68.08], ["M9", 31.08, 70.08], ["M9", 31.08, 72.08], ["M9", 31.08, 74.08], ["M9", 31.08, 76.08], ["M9", 31.08, 78.08], ["M9", 31.08, 80.08], ["M9", 31.08, 82.08], ["M9", 31.08, 84.08], ["M9", 31.08, 108.08], ["M9", 31.08, 110.08], ["M9", 31.08, 112.08], ["M9", 31.08, 114.08], ["M9", 31.08, 116.08], ["M9", 31.08, 118.08], ["M9", 31.08, 120.08], ["M9", 31.08, 122.08], ["M9", 31.08, 124.08], ["M9", 31.08, 148.08], ["M9", 31.08, 150.08], ["M9", 31.08, 152.08], ["M9", 31.08, 154.08], ["M9", 31.08, 156.08], ["M9", 31.08, 158.08], ["M9", 31.08, 160.08], ["M9", 31.08, 162.08], ["M9", 31.08, 164.08], ["M9", 31.08, 188.08], ["M9", 31.08, 190.08], ["M9", 31.08, 192.08], ["M9", 31.08, 194.08], ["M9", 31.08, 196.08], ["M9", 31.08, 198.08], ["M9", 31.08, 200.08], ["M9", 31.08, 202.08], ["M9", 31.08, 204.08], ["M9", 31.08, 228.08], ["M9", 31.08, 230.08], ["M9", 31.08, 232.08], ["M9", 31.08, 234.08], ["M9", 31.08, 236.08], ["M9", 31.08, 238.08], ["M9", 31.08, 240.08], ["M9", 31.08, 242.08], ["M9", 31.08, 244.08], ["M9", 71.08, 28.08], ["M9", 71.08, 30.08], ["M9", 71.08, 32.08], ["M9", 71.08, 34.08], ["M9", 71.08, 36.08], ["M9", 71.08, 38.08], ["M9", 71.08, 40.08], ["M9", 71.08, 42.08], ["M9", 71.08, 44.08], ["M9", 71.08, 68.08], ["M9", 71.08, 70.08], ["M9", 71.08, 72.08], ["M9", 71.08, 74.08], ["M9", 71.08, 76.08], ["M9", 71.08, 78.08], ["M9", 71.08, 80.08], ["M9", 71.08, 82.08], ["M9", 71.08, 84.08], ["M9", 71.08, 108.08], ["M9", 71.08, 110.08], ["M9", 71.08, 112.08], ["M9", 71.08, 114.08], ["M9", 71.08, 116.08], ["M9", 71.08, 118.08], ["M9", 71.08, 120.08], ["M9", 71.08, 122.08], ["M9", 71.08, 124.08], ["M9", 71.08, 148.08], ["M9", 71.08, 150.08], ["M9", 71.08, 152.08], ["M9", 71.08, 154.08], ["M9", 71.08, 156.08], ["M9", 71.08, 158.08], ["M9", 71.08, 160.08], ["M9", 71.08, 162.08], ["M9", 71.08, 164.08], ["M9", 71.08, 188.08], ["M9", 71.08, 190.08], ["M9", 71.08, 192.08], ["M9", 71.08, 194.08], ["M9", 71.08, 196.08], ["M9", 71.08, 198.08], ["M9", 71.08, 200.08], ["M9", 71.08, 202.08], ["M9", 71.08, 204.08], ["M9", 71.08, 228.08], ["M9", 71.08, 230.08], ["M9", 71.08, 232.08], ["M9", 71.08, 234.08], ["M9", 71.08, 236.08], ["M9", 71.08, 238.08], ["M9", 71.08, 240.08], ["M9", 71.08, 242.08], ["M9", 71.08, 244.08], ["M9", 111.08, 28.08], ["M9", 111.08, 30.08], ["M9", 111.08, 32.08], ["M9", 111.08, 34.08], ["M9", 111.08, 36.08], ["M9", 111.08, 38.08], ["M9", 111.08, 40.08], ["M9", 111.08, 42.08], ["M9", 111.08, 44.08], ["M9", 111.08, 68.08], ["M9", 111.08, 70.08], ["M9", 111.08, 72.08], ["M9", 111.08, 74.08], ["M9", 111.08, 76.08], ["M9", 111.08, 78.08], ["M9", 111.08, 80.08], ["M9", 111.08, 82.08], ["M9", 111.08, 84.08], ["M9", 111.08, 108.08], ["M9", 111.08, 110.08], ["M9", 111.08, 112.08], ["M9", 111.08, 114.08], ["M9", 111.08, 116.08], ["M9", 111.08, 118.08], ["M9", 111.08, 120.08], ["M9", 111.08, 122.08], ["M9", 111.08, 124.08], ["M9", 111.08, 148.08], ["M9", 111.08, 150.08], ["M9", 111.08, 152.08], ["M9", 111.08, 154.08], ["M9", 111.08, 156.08], ["M9", 111.08, 158.08], ["M9", 111.08, 160.08], ["M9", 111.08, 162.08], ["M9", 111.08, 164.08], ["M9", 111.08, 188.08], ["M9", 111.08, 190.08], ["M9", 111.08, 192.08], ["M9", 111.08, 194.08], ["M9", 111.08, 196.08], ["M9", 111.08, 198.08], ["M9", 111.08, 200.08], ["M9", 111.08, 202.08], ["M9", 111.08, 204.08], ["M9", 111.08, 228.08], ["M9", 111.08, 230.08], ["M9", 111.08, 232.08], ["M9", 111.08, 234.08], ["M9", 111.08, 236.08], ["M9", 111.08, 238.08], ["M9", 111.08, 240.08], ["M9", 111.08, 242.08], ["M9", 111.08, 244.08], ["M9", 151.08, 28.08], ["M9", 151.08, 30.08], ["M9", 151.08, 32.08], ["M9", 151.08, 34.08], ["M9", 151.08, 36.08], ["M9", 151.08, 38.08], ["M9", 151.08, 40.08], ["M9", 151.08, 42.08], ["M9", 151.08, 44.08], ["M9", 151.08, 68.08], ["M9", 151.08, 70.08], ["M9", 151.08, 72.08], ["M9", 151.08, 74.08], ["M9", 151.08, 76.08], ["M9", 151.08, 78.08], ["M9", 151.08, 80.08], ["M9", 151.08, 82.08], ["M9", 151.08, 84.08], ["M9", 151.08, 108.08], ["M9", 151.08, 110.08], ["M9", 151.08, 112.08], ["M9", 151.08, 114.08], ["M9", 151.08, 116.08], ["M9", 151.08, 118.08], ["M9", 151.08, 120.08], ["M9", 151.08, 122.08], ["M9", 151.08, 124.08], ["M9", 151.08, 148.08], ["M9", 151.08, 150.08], ["M9", 151.08, 152.08], ["M9", 151.08, 154.08], ["M9", 151.08, 156.08], ["M9", 151.08, 158.08], ["M9", 151.08, 160.08], ["M9", 151.08, 162.08], ["M9", 151.08, 164.08], ["M9", 151.08, 188.08], ["M9", 151.08, 190.08], ["M9", 151.08, 192.08], ["M9", 151.08, 194.08], ["M9", 151.08, 196.08], ["M9", 151.08, 198.08], ["M9", 151.08, 200.08], ["M9", 151.08, 202.08], ["M9", 151.08, 204.08], ["M9", 151.08, 228.08], ["M9", 151.08, 230.08], ["M9", 151.08, 232.08], ["M9", 151.08, 234.08], ["M9", 151.08, 236.08], ["M9", 151.08, 238.08], ["M9", 151.08, 240.08], ["M9", 151.08, 242.08], ["M9", 151.08, 244.08], ["M9", 191.08, 28.08], ["M9", 191.08, 30.08], ["M9", 191.08, 32.08], ["M9", 191.08, 34.08], ["M9", 191.08, 36.08], ["M9", 191.08, 38.08], ["M9", 191.08, 40.08], ["M9", 191.08, 42.08], ["M9", 191.08, 44.08], ["M9", 191.08, 68.08], ["M9", 191.08, 70.08], ["M9", 191.08, 72.08], ["M9", 191.08, 74.08], ["M9", 191.08, 76.08], ["M9", 191.08, 78.08], ["M9", 191.08, 80.08], ["M9", 191.08, 82.08], ["M9", 191.08, 84.08], ["M9", 191.08, 108.08], ["M9", 191.08, 110.08], ["M9", 191.08, 112.08], ["M9", 191.08, 114.08], ["M9", 191.08, 116.08], ["M9", 191.08, 118.08], ["M9", 191.08, 120.08], ["M9", 191.08, 122.08], ["M9", 191.08, 124.08], ["M9", 191.08, 148.08], ["M9", 191.08, 150.08], ["M9", 191.08, 152.08], ["M9", 191.08, 154.08], ["M9", 191.08, 156.08], ["M9", 191.08, 158.08], ["M9", 191.08, 160.08], ["M9", 191.08, 162.08], ["M9", 191.08, 164.08], ["M9", 191.08, 188.08], ["M9", 191.08, 190.08], ["M9", 191.08, 192.08], ["M9", 191.08, 194.08], ["M9", 191.08, 196.08], ["M9", 191.08, 198.08], ["M9", 191.08, 200.08], ["M9", 191.08, 202.08], ["M9", 191.08, 204.08], ["M9", 191.08, 228.08], ["M9", 191.08, 230.08], ["M9", 191.08, 232.08], ["M9", 191.08, 234.08], ["M9", 191.08, 236.08], ["M9", 191.08, 238.08], ["M9", 191.08, 240.08], ["M9", 191.08, 242.08], ["M9", 191.08, 244.08], ["M9", 231.08, 28.08], ["M9", 231.08, 30.08], ["M9", 231.08, 32.08], ["M9", 231.08, 34.08], ["M9", 231.08, 36.08], ["M9", 231.08, 38.08], ["M9", 231.08, 40.08], ["M9", 231.08, 42.08], ["M9", 231.08, 44.08], ["M9", 231.08, 68.08], ["M9", 231.08, 70.08], ["M9", 231.08, 72.08], ["M9", 231.08, 74.08], ["M9", 231.08, 76.08], ["M9", 231.08, 78.08], ["M9", 231.08, 80.08], ["M9", 231.08, 82.08], ["M9", 231.08, 84.08], ["M9", 231.08, 108.08], ["M9", 231.08, 110.08], ["M9", 231.08, 112.08], ["M9", 231.08, 114.08], ["M9", 231.08, 116.08], ["M9", 231.08, 118.08], ["M9", 231.08, 120.08], ["M9", 231.08, 122.08], ["M9", 231.08, 124.08], ["M9", 231.08, 148.08], ["M9", 231.08, 150.08], ["M9", 231.08, 152.08], ["M9", 231.08, 154.08], ["M9", 231.08, 156.08], ["M9", 231.08, 158.08], ["M9", 231.08, 160.08], ["M9", 231.08, 162.08], ["M9", 231.08, 164.08], ["M9", 231.08, 188.08], ["M9", 231.08, 190.08], ["M9", 231.08, 192.08], ["M9", 231.08, 194.08], ["M9", 231.08, 196.08], ["M9", 231.08, 198.08], ["M9", 231.08, 200.08], ["M9", 231.08, 202.08], ["M9", 231.08, 204.08], ["M9", 231.08, 228.08], ["M9", 231.08, 230.08], ["M9", 231.08, 232.08], ["M9", 231.08, 234.08], ["M9", 231.08, 236.08], ["M9", 231.08, 238.08], ["M9", 231.08, 240.08], ["M9", 231.08, 242.08], ["M9", 231.08, 244.08], ["M9", 271.08, 28.08], ["M9", 271.08, 30.08], ["M9", 271.08, 32.08], ["M9", 271.08, 34.08], ["M9", 271.08, 36.08], ["M9", 271.08, 38.08], ["M9", 271.08, 40.08], ["M9", 271.08, 42.08], ["M9", 271.08, 44.08], ["M9", 271.08, 68.08], ["M9", 271.08, 70.08], ["M9", 271.08, 72.08], ["M9", 271.08, 74.08], ["M9", 271.08, 76.08], ["M9", 271.08, 78.08], ["M9", 271.08, 80.08], ["M9", 271.08, 82.08], ["M9", 271.08, 84.08], ["M9", 271.08, 108.08], ["M9", 271.08, 110.08], ["M9", 271.08, 112.08], ["M9", 271.08, 114.08], ["M9", 271.08, 116.08], ["M9", 271.08, 118.08], ["M9", 271.08, 120.08], ["M9", 271.08, 122.08], ["M9", 271.08, 124.08], ["M9", 271.08, 148.08], ["M9", 271.08, 150.08], ["M9", 271.08, 152.08], ["M9", 271.08, 154.08], ["M9", 271.08, 156.08], ["M9", 271.08, 158.08], ["M9", 271.08, 160.08], ["M9", 271.08, 162.08], ["M9", 271.08, 164.08], ["M9", 271.08, 188.08], ["M9", 271.08, 190.08], ["M9", 271.08, 192.08], ["M9", 271.08, 194.08], ["M9", 271.08, 196.08], ["M9", 271.08, 198.08], ["M9", 271.08, 200.08], ["M9", 271.08, 202.08], ["M9", 271.08, 204.08], ["M9", 271.08, 228.08], ["M9", 271.08, 230.08], ["M9", 271.08, 232.08], ["M9", 271.08, 234.08], ["M9", 271.08, 236.08], ["M9", 271.08, 238.08], ["M9", 271.08, 240.08], ["M9", 271.08, 242.08], ["M9", 271.08, 244.08], ["M9", 311.08, 28.08], ["M9", 311.08, 30.08], ["M9", 311.08, 32.08], ["M9", 311.08, 34.08], ["M9", 311.08, 36.08], ["M9", 311.08, 38.08], ["M9", 311.08, 40.08], ["M9", 311.08, 42.08], ["M9", 311.08, 44.08], ["M9", 311.08, 68.08], ["M9", 311.08, 70.08], ["M9", 311.08, 72.08], ["M9", 311.08, 74.08], ["M9", 311.08, 76.08], ["M9", 311.08, 78.08], ["M9", 311.08, 80.08], ["M9", 311.08, 82.08], ["M9", 311.08, 84.08], ["M9", 311.08, 108.08], ["M9", 311.08, 110.08], ["M9", 311.08, 112.08], ["M9", 311.08, 114.08], ["M9", 311.08, 116.08], ["M9", 311.08, 118.08], ["M9", 311.08, 120.08], ["M9", 311.08, 122.08], ["M9", 311.08, 124.08], ["M9", 311.08, 148.08], ["M9", 311.08, 150.08], ["M9", 311.08, 152.08], ["M9", 311.08, 154.08], ["M9", 311.08, 156.08], ["M9", 311.08, 158.08], ["M9", 311.08, 160.08], ["M9", 311.08, 162.08], ["M9", 311.08, 164.08], ["M9", 311.08, 188.08], ["M9", 311.08, 190.08], ["M9", 311.08, 192.08], ["M9", 311.08, 194.08], ["M9", 311.08, 196.08], ["M9", 311.08, 198.08], ["M9", 311.08, 200.08], ["M9", 311.08, 202.08], ["M9", 311.08, 204.08], ["M9", 311.08, 228.08], ["M9", 311.08, 230.08], ["M9", 311.08, 232.08], ["M9", 311.08, 234.08], ["M9", 311.08, 236.08], ["M9", 311.08, 238.08], ["M9", 311.08, 240.08], ["M9", 311.08, 242.08], ["M9", 311.08, 244.08], ["M9", 351.08, 28.08], ["M9", 351.08, 30.08], ["M9", 351.08, 32.08], ["M9", 351.08, 34.08], ["M9", 351.08, 36.08], ["M9", 351.08, 38.08], ["M9", 351.08, 40.08], ["M9", 351.08, 42.08], ["M9", 351.08, 44.08], ["M9", 351.08, 68.08], ["M9", 351.08, 70.08], ["M9", 351.08, 72.08], ["M9", 351.08, 74.08], ["M9", 351.08, 76.08], ["M9", 351.08, 78.08], ["M9", 351.08, 80.08], ["M9", 351.08, 82.08], ["M9", 351.08, 84.08], ["M9", 351.08, 108.08], ["M9", 351.08, 110.08], ["M9", 351.08, 112.08], ["M9", 351.08, 114.08], ["M9", 351.08, 116.08], ["M9", 351.08, 118.08], ["M9", 351.08, 120.08], ["M9", 351.08, 122.08], ["M9", 351.08, 124.08], ["M9", 351.08, 148.08], ["M9", 351.08, 150.08], ["M9", 351.08, 152.08], ["M9", 351.08, 154.08], ["M9", 351.08, 156.08], ["M9", 351.08, 158.08], ["M9", 351.08, 160.08], ["M9", 351.08, 162.08], ["M9", 351.08, 164.08], ["M9", 351.08, 188.08], ["M9", 351.08, 190.08], ["M9", 351.08, 192.08], ["M9", 351.08, 194.08], ["M9", 351.08, 196.08], ["M9", 351.08, 198.08], ["M9", 351.08, 200.08], ["M9", 351.08, 202.08], ["M9", 351.08, 204.08], ["M9", 351.08, 228.08], ["M9", 351.08, 230.08], ["M9", 351.08, 232.08], ["M9", 351.08, 234.08], ["M9", 351.08, 236.08], ["M9", 351.08, 238.08], ["M9", 351.08, 240.08], ["M9", 351.08, 242.08], ["M9", 351.08, 244.08], ["M9", 391.08, 28.08], ["M9", 391.08, 30.08], ["M9", 391.08, 32.08], ["M9", 391.08, 34.08], ["M9", 391.08, 36.08], ["M9", 391.08, 38.08], ["M9", 391.08, 40.08], ["M9", 391.08, 42.08], ["M9", 391.08, 44.08], ["M9", 391.08, 68.08], ["M9", 391.08, 70.08], ["M9", 391.08, 72.08], ["M9", 391.08, 74.08], ["M9", 391.08, 76.08], ["M9", 391.08, 78.08], ["M9", 391.08, 80.08], ["M9", 391.08, 82.08], ["M9", 391.08, 84.08], ["M9", 391.08, 108.08], ["M9", 391.08, 110.08], ["M9", 391.08, 112.08], ["M9", 391.08, 114.08], ["M9", 391.08, 116.08], ["M9", 391.08, 118.08], ["M9", 391.08, 120.08], ["M9", 391.08, 122.08], ["M9", 391.08, 124.08], ["M9", 391.08, 148.08], ["M9", 391.08, 150.08], ["M9", 391.08, 152.08], ["M9", 391.08, 154.08], ["M9", 391.08, 156.08], ["M9", 391.08, 158.08], ["M9", 391.08, 160.08], ["M9", 391.08, 162.08], ["M9", 391.08, 164.08], ["M9", 391.08, 188.08], ["M9", 391.08, 190.08], ["M9", 391.08, 192.08], ["M9", 391.08, 194.08], ["M9", 391.08, 196.08], ["M9", 391.08, 198.08], ["M9", 391.08, 200.08], ["M9", 391.08, 202.08], ["M9", 391.08, 204.08], ["M9", 391.08, 228.08], ["M9", 391.08, 230.08], ["M9", 391.08, 232.08], ["M9", 391.08, 234.08], ["M9", 391.08, 236.08], ["M9", 391.08, 238.08], ["M9", 391.08, 240.08], ["M9", 391.08, 242.08], ["M9", 391.08, 244.08], ["M9", 431.08, 28.08], ["M9", 431.08, 30.08], ["M9", 431.08, 32.08], ["M9", 431.08, 34.08], ["M9", 431.08, 36.08], ["M9", 431.08, 38.08], ["M9", 431.08, 40.08], ["M9", 431.08, 42.08], ["M9", 431.08, 44.08], ["M9", 431.08, 68.08], ["M9", 431.08, 70.08], ["M9", 431.08, 72.08], ["M9", 431.08, 74.08], ["M9", 431.08, 76.08], ["M9", 431.08, 78.08], ["M9", 431.08, 80.08], ["M9", 431.08, 82.08], ["M9", 431.08, 84.08], ["M9", 431.08, 108.08], ["M9", 431.08, 110.08], ["M9", 431.08, 112.08], ["M9", 431.08, 114.08], ["M9", 431.08, 116.08], ["M9", 431.08, 118.08], ["M9", 431.08, 120.08], ["M9", 431.08, 122.08], ["M9", 431.08, 124.08], ["M9", 431.08, 148.08], ["M9", 431.08, 150.08], ["M9", 431.08, 152.08], ["M9", 431.08, 154.08], ["M9", 431.08, 156.08], ["M9", 431.08, 158.08], ["M9", 431.08, 160.08], ["M9", 431.08, 162.08], ["M9", 431.08, 164.08], ["M9", 431.08, 188.08], ["M9", 431.08, 190.08], ["M9", 431.08, 192.08], ["M9", 431.08, 194.08], ["M9", 431.08, 196.08], ["M9", 431.08, 198.08], ["M9", 431.08, 200.08], ["M9", 431.08, 202.08], ["M9", 431.08, 204.08], ["M9", 431.08, 228.08], ["M9", 431.08, 230.08], ["M9", 431.08, 232.08], ["M9", 431.08, 234.08], ["M9", 431.08, 236.08], ["M9", 431.08, 238.08], ["M9", 431.08, 240.08], ["M9", 431.08, 242.08], ["M9", 431.08, 244.08], ["M9", 471.08, 28.08], ["M9", 471.08, 30.08], ["M9", 471.08, 32.08], ["M9", 471.08, 34.08], ["M9", 471.08, 36.08], ["M9", 471.08, 38.08], ["M9", 471.08, 40.08], ["M9", 471.08, 42.08], ["M9", 471.08, 44.08], ["M9", 471.08, 68.08], ["M9", 471.08, 70.08], ["M9", 471.08, 72.08], ["M9", 471.08, 74.08], ["M9", 471.08, 76.08], ["M9", 471.08, 78.08], ["M9", 471.08, 80.08], ["M9", 471.08, 82.08], ["M9", 471.08, 84.08], ["M9", 471.08, 108.08], ["M9", 471.08, 110.08], ["M9", 471.08, 112.08], ["M9", 471.08, 114.08], ["M9", 471.08, 116.08], ["M9", 471.08, 118.08], ["M9", 471.08, 120.08], ["M9", 471.08, 122.08], ["M9", 471.08, 124.08], ["M9", 471.08, 148.08], ["M9", 471.08, 150.08], ["M9", 471.08, 152.08], ["M9", 471.08, 154.08], ["M9", 471.08, 156.08], ["M9", 471.08, 158.08], ["M9", 471.08, 160.08], ["M9", 471.08, 162.08], ["M9", 471.08, 164.08], ["M9", 471.08, 188.08], ["M9", 471.08, 190.08], ["M9", 471.08, 192.08], ["M9", 471.08, 194.08], ["M9", 471.08, 196.08], ["M9", 471.08, 198.08], ["M9", 471.08, 200.08], ["M9", 471.08, 202.08], ["M9", 471.08, 204.08], ["M9", 471.08, 228.08], ["M9", 471.08, 230.08], ["M9", 471.08, 232.08], ["M9", 471.08, 234.08], ["M9", 471.08, 236.08], ["M9", 471.08, 238.08], ["M9", 471.08, 240.08], ["M9", 471.08, 242.08], ["M9", 471.08, 244.08], ["M9", 511.08, 28.08], ["M9", 511.08, 30.08], ["M9", 511.08, 32.08], ["M9", 511.08, 34.08], ["M9", 511.08, 36.08], ["M9", 511.08, 38.08], ["M9", 511.08, 40.08], ["M9", 511.08, 42.08], ["M9", 511.08, 44.08], ["M9", 511.08, 68.08], ["M9", 511.08, 70.08], ["M9", 511.08, 72.08], ["M9", 511.08, 74.08], ["M9", 511.08, 76.08], ["M9", 511.08, 78.08], ["M9", 511.08, 80.08], ["M9", 511.08, 82.08], ["M9", 511.08, 84.08], ["M9", 511.08, 108.08], ["M9", 511.08, 110.08], ["M9", 511.08, 112.08], ["M9", 511.08, 114.08], ["M9", 511.08, 116.08], ["M9", 511.08, 118.08], ["M9", 511.08, 120.08], ["M9", 511.08, 122.08], ["M9", 511.08, 124.08], ["M9", 511.08, 148.08], ["M9", 511.08, 150.08], ["M9", 511.08, 152.08], ["M9", 511.08, 154.08], ["M9", 511.08, 156.08], ["M9", 511.08, 158.08], ["M9", 511.08, 160.08], ["M9", 511.08, 162.08], ["M9", 511.08, 164.08], ["M9", 511.08, 188.08], ["M9", 511.08, 190.08], ["M9", 511.08, 192.08], ["M9", 511.08, 194.08], ["M9", 511.08, 196.08], ["M9", 511.08, 198.08], ["M9", 511.08, 200.08], ["M9", 511.08, 202.08], ["M9", 511.08, 204.08], ["M9", 511.08, 228.08], ["M9", 511.08, 230.08], ["M9", 511.08, 232.08], ["M9", 511.08, 234.08], ["M9", 511.08, 236.08], ["M9", 511.08, 238.08], ["M9", 511.08, 240.08], ["M9", 511.08, 242.08], ["M9", 511.08, 244.08]]
sources.VSS = [["M9", 11.08, 18.08], ["M9", 11.08, 20.08], ["M9", 11.08, 22.08], ["M9", 11.08, 24.08], ["M9", 11.08, 26.08], ["M9", 11.08, 28.08], ["M9", 11.08, 30.08], ["M9", 11.08, 32.08], ["M9", 11.08, 34.08], ["M9", 11.08, 58.08], ["M9", 11.08, 60.08], ["M9", 11.08, 62.08], ["M9", 11.08, 64.08], ["M9", 11.08, 66.08], ["M9", 11.08, 68.08], ["M9", 11.08, 70.08], ["M9", 11.08, 72.08], ["M9", 11.08, 74.08], ["M9", 11.08, 98.08], ["M9", 11.08, 100.08], ["M9", 11.08, 102.08], ["M9", 11.08, 104.08], ["M9", 11.08, 106.08], ["M9", 11.08, 108.08], ["M9", 11.08, 110.08], ["M9", 11.08, 112.08], ["M9", 11.08, 114.08], ["M9", 11.08, 138.08], ["M9", 11.08, 140.08], ["M9", 11.08, 142.08], ["M9", 11.08, 144.08], ["M9", 11.08, 146.08], ["M9", 11.08, 148.08], ["M9", 11.08, 150.08], ["M9", 11.08, 152.08], ["M9", 11.08, 154.08], ["M9", 11.08, 178.08], ["M9", 11.08, 180.08], ["M9", 11.08, 182.08], ["M9", 11.08, 184.08], ["M9", 11.08, 186.08], ["M9", 11.08, 188.08], ["M9", 11.08, 190.08], ["M9", 11.08, 192.08], ["M9", 11.08, 194.08], ["M9", 11.08, 218.08], ["M9", 11.08, 220.08], ["M9", 11.08, 222.08], ["M9", 11.08, 224.08], ["M9", 11.08, 226.08], ["M9", 11.08, 228.08], ["M9", 11.08, 230.08], ["M9", 11.08, 232.08], ["M9", 11.08, 234.08], ["M9", 51.08, 18.08], ["M9", 51.08, 20.08], ["M9", 51.08, 22.08], ["M9", 51.08, 24.08], ["M9", 51.08, 26.08], ["M9", 51.08, 28.08], ["M9", 51.08, 30.08], ["M9", 51.08, 32.08], ["M9", 51.08, 34.08], ["M9", 51.08, 58.08], ["M9", 51.08, 60.08], ["M9", 51.08, 62.08], ["M9", 51.08, 64.08], ["M9", 51.08, 66.08], ["M9", 51.08, 68.08], ["M9", 51.08, 70.08], ["M9", 51.08, 72.08], ["M9", 51.08, 74.08], ["M9", 51.08, 98.08], ["M9", 51.08, 100.08], ["M9", 51.08, 102.08], ["M9", 51.08, 104.08], ["M9", 51.08, 106.08], ["M9", 51.08, 108.08], ["M9", 51.08, 110.08], ["M9", 51.08, 112.08], ["M9", 51.08, 114.08], ["M9", 51.08, 138.08], ["M9", 51.08, 140.08], ["M9", 51.08, 142.08], ["M9", 51.08, 144.08], ["M9", 51.08, 146.08], ["M9", 51.08, 148.08], ["M9", 51.08, 150.08], ["M9", 51.08, 152.08], ["M9", 51.08, 154.08], ["M9", 51.08, 178.08], ["M9", 51.08, 180.08], ["M9", 51.08, 182.08], ["M9", 51.08, 184.08], ["M9", 51.08, 186.08], ["M9", 51.08, 188.08], ["M9", 51.08, 190.08], ["M9", 51.08, 192.08], ["M9", 51.08, 194.08], ["M9", 51.08, 218.08], ["M9", 51.08, 220.08], ["M9", 51.08, 222.08], ["M9", 51.08, 224.08], ["M9", 51.08, 226.08], ["M9", 51.08, 228.08], ["M9", 51.08, 230.08], ["M9", 51.08, 232.08], ["M9", 51.08, 234.08], ["M9", 91.08, 18.08], ["M9", 91.08, 20.08], ["M9", 91.08, 22.08], ["M9", 91.08, 24.08], ["M9", 91.08, 26.08], ["M9", 91.08, 28.08], ["M9", 91.08, 30.08], ["M9", 91.08, 32.08], ["M9", 91.08, 34.08], ["M9", 91.08, 58.08], ["M9", 91.08, 60.08], ["M9", 91.08, 62.08], ["M9", 91.08, 64.08], ["M9", 91.08, 66.08], ["M9", 91.08, 68.08], ["M9", 91.08, 70.08], ["M9", 91.08, 72.08], ["M9", 91.08, 74.08], ["M9", 91.08, 98.08], ["M9", 91.08, 100.08], ["M9", 91.08, 102.08], ["M9", 91.08, 104.08], ["M9", 91.08, 106.08], ["M9", 91.08, 108.08], ["M9", 91.08, 110.08], ["M9", 91.08, 112.08], ["M9", 91.08, 114.08], ["M9", 91.08, 138.08], ["M9", 91.08, 140.08], ["M9", 91.08, 142.08], ["M9", 91.08, 144.08], ["M9", 91.08, 146.08], ["M9", 91.08, 148.08], ["M9", 91.08, 150.08], ["M9", 91.08, 152.08], ["M9", 91.08, 154.08], ["M9", 91.08, 178.08], ["M9", 91.08, 180.08], ["M9", 91.08, 182.08], ["M9", 91.08, 184.08], ["M9", 91.08, 186.08], ["M9", 91.08, 188.08], ["M9", 91.08, 190.08], ["M9", 91.08, 192.08], ["M9", 91.08, 194.08], ["M9", 91.08, 218.08], ["M9", 91.08, 220.08], ["M9", 91.08, 222.08], ["M9", 91.08, 224.08], ["M9", 91.08, 226.08], ["M9", 91.08, 228.08], ["M9", 91.08, 230.08], ["M9", 91.08, 232.08], ["M9", 91.08, 234.08], ["M9", 131.08, 18.08], ["M9", 131.08, 20.08], ["M9", 131.08, 22.08], ["M9", 131.08, 24.08], ["M9", 131.08, 26.08], ["M9", 131.08, 28.08], ["M9", 131.08, 30.08], ["M9", 131.08, 32.08], ["M9", 131.08, 34.08], ["M9", 131.08, 58.08], ["M9", 131.08, 60.08], ["M9", 131.08, 62.08], ["M9", 131.08, 64.08], ["M9", 131.08, 66.08], ["M9", 131.08, 68.08], ["M9", 131.08, 70.08], ["M9", 131.08, 72.08], ["M9", 131.08, 74.08], ["M9", 131.08, 98.08], ["M9", 131.08, 100.08], ["M9", 131.08, 102.08], ["M9", 131.08, 104.08], ["M9", 131.08, 106.08], ["M9", 131.08, 108.08], ["M9", 131.08, 110.08], ["M9", 131.08, 112.08], ["M9", 131.08, 114.08], ["M9", 131.08, 138.08], ["M9", 131.08, 140.08], ["M9", 131.08, 142.08], ["M9", 131.08, 144.08], ["M9", 131.08, 146.08], ["M9", 131.08, 148.08], ["M9", 131.08, 150.08], ["M9", 131.08, 152.08], ["M9", 131.08, 154.08], ["M9", 131.08, 178.08], ["M9", 131.08, 180.08], ["M9", 131.08, 182.08], ["M9", 131.08, 184.08], ["M9", 131.08, 186.08], ["M9", 131.08, 188.08], ["M9", 131.08, 190.08], ["M9", 131.08, 192.08], ["M9", 131.08, 194.08], ["M9", 131.08, 218.08], ["M9", 131.08, 220.08], ["M9", 131.08, 222.08], ["M9", 131.08, 224.08], ["M9", 131.08, 226.08], ["M9", 131.08, 228.08], ["M9", 131.08, 230.08], ["M9", 131.08, 232.08], ["M9", 131.08, 234.08], ["M9", 171.08, 18.08], ["M9", 171.08, 20.08], ["M9", 171.08, 22.08], ["M9", 171.08, 24.08], ["M9", 171.08, 26.08], ["M9", 171.08, 28.08], ["M9", 171.08, 30.08], ["M9", 171.08, 32.08], ["M9", 171.08, 34.08], ["M9", 171.08, 58.08], ["M9", 171.08, 60.08], ["M9", 171.08, 62.08], ["M9", 171.08, 64.08], ["M9", 171.08, 66.08], ["M9", 171.08, 68.08], ["M9", 171.08, 70.08], ["M9", 171.08, 72.08], ["M9", 171.08, 74.08], ["M9", 171.08, 98.08], ["M9", 171.08, 100.08], ["M9", 171.08, 102.08], ["M9", 171.08, 104.08], ["M9", 171.08, 106.08], ["M9", 171.08, 108.08], ["M9", 171.08, 110.08], ["M9", 171.08, 112.08], ["M9", 171.08, 114.08], ["M9", 171.08, 138.08], ["M9", 171.08, 140.08], ["M9", 171.08, 142.08], ["M9", 171.08, 144.08], ["M9", 171.08, 146.08], ["M9", 171.08, 148.08], ["M9", 171.08, 150.08], ["M9", 171.08, 152.08], ["M9", 171.08, 154.08], ["M9", 171.08, 178.08], ["M9", 171.08, 180.08], ["M9", 171.08, 182.08], ["M9", 171.08, 184.08], ["M9", 171.08, 186.08], ["M9", 171.08, 188.08], ["M9", 171.08, 190.08], ["M9", 171.08, 192.08], ["M9", 171.08, 194.08], ["M9", 171.08, 218.08], ["M9", 171.08, 220.08], ["M9", 171.08, 222.08], ["M9", 171.08, 224.08], ["M9", 171.08, 226.08], ["M9", 171.08, 228.08], ["M9", 171.08, 230.08], ["M9", 171.08, 232.08], ["M9", 171.08, 234.08], ["M9", 211.08, 18.08], ["M9", 211.08, 20.08], ["M9", 211.08, 22.08], ["M9", 211.08, 24.08], ["M9", 211.08, 26.08], ["M9", 211.08, 28.08], ["M9", 211.08, 30.08], ["M9", 211.08, 32.08], ["M9", 211.08, 34.08], ["M9", 211.08, 58.08], ["M9", 211.08, 60.08], ["M9", 211.08, 62.08], ["M9", 211.08, 64.08], ["M9", 211.08, 66.08], ["M9", 211.08, 68.08], ["M9", 211.08, 70.08], ["M9", 211.08, 72.08], ["M9", 211.08, 74.08], ["M9", 211.08, 98.08], ["M9", 211.08, 100.08], ["M9", 211.08, 102.08], ["M9", 211.08, 104.08], ["M9", 211.08, 106.08], ["M9", 211.08, 108.08], ["M9", 211.08, 110.08], ["M9", 211.08, 112.08], ["M9", 211.08, 114.08], ["M9", 211.08, 138.08], ["M9", 211.08, 140.08], ["M9", 211.08, 142.08], ["M9", 211.08, 144.08], ["M9", 211.08, 146.08], ["M9", 211.08, 148.08], ["M9", 211.08, 150.08], ["M9", 211.08, 152.08], ["M9", 211.08, 154.08], ["M9", 211.08, 178.08], ["M9", 211.08, 180.08], ["M9", 211.08, 182.08], ["M9", 211.08, 184.08], ["M9", 211.08, 186.08], ["M9", 211.08, 188.08], ["M9", 211.08, 190.08], ["M9", 211.08, 192.08], ["M9", 211.08, 194.08], ["M9", 211.08, 218.08], ["M9", 211.08, 220.08], ["M9", 211.08, 222.08], ["M9", 211.08, 224.08], ["M9", 211.08, 226.08], ["M9", 211.08, 228.08], ["M9", 211.08, 230.08], ["M9", 211.08, 232.08], ["M9", 211.08, 234.08], ["M9", 251.08, 18.08], ["M9", 251.08, 20.08], ["M9", 251.08, 22.08], ["M9", 251.08, 24.08], ["M9", 251.08, 26.08], ["M9", 251.08, 28.08], ["M9", 251.08, 30.08], ["M9", 251.08, 32.08], ["M9", 251.08, 34.08], ["M9", 251.08, 58.08], ["M9", 251.08, 60.08], ["M9", 251.08, 62.08], ["M9", 251.08, 64.08], ["M9", 251.08, 66.08], ["M9", 251.08, 68.08], ["M9", 251.08, 70.08], ["M9", 251.08, 72.08], ["M9", 251.08, 74.08], ["M9", 251.08, 98.08], ["M9", 251.08, 100.08], ["M9", 251.08, 102.08], ["M9", 251.08, 104.08], ["M9", 251.08, 106.08], ["M9", 251.08, 108.08], ["M9", 251.08, 110.08], ["M9", 251.08, 112.08], ["M9", 251.08, 114.08], ["M9", 251.08, 138.08], ["M9", 251.08, 140.08], ["M9", 251.08, 142.08], ["M9", 251.08, 144.08], ["M9", 251.08, 146.08], ["M9", 251.08, 148.08], ["M9", 251.08, 150.08], ["M9", 251.08, 152.08], ["M9", 251.08, 154.08], ["M9", 251.08, 178.08], ["M9", 251.08, 180.08], ["M9", 251.08, 182.08], ["M9", 251.08, 184.08], ["M9", 251.08, 186.08], ["M9", 251.08, 188.08], ["M9", 251.08, 190.08], ["M9", 251.08, 192.08], ["M9", 251.08, 194.08], ["M9", 251.08, 218.08], ["M9", 251.08, 220.08], ["M9", 251.08, 222.08], ["M9", 251.08, 224.08], ["M9", 251.08, 226.08], ["M9", 251.08, 228.08], ["M9", 251.08, 230.08], ["M9", 251.08, 232.08], ["M9", 251.08, 234.08], ["M9", 291.08, 18.08], ["M9", 291.08, 20.08], ["M9", 291.08, 22.08], ["M9", 291.08, 24.08], ["M9", 291.08, 26.08], ["M9", 291.08, 28.08], ["M9", 291.08, 30.08], ["M9", 291.08, 32.08], ["M9", 291.08, 34.08], ["M9", 291.08, 58.08], ["M9", 291.08, 60.08], ["M9", 291.08, 62.08], ["M9", 291.08, 64.08], ["M9", 291.08, 66.08], ["M9", 291.08, 68.08], ["M9", 291.08, 70.08], ["M9", 291.08, 72.08], ["M9", 291.08, 74.08], ["M9", 291.08, 98.08], ["M9", 291.08, 100.08], ["M9", 291.08, 102.08], ["M9", 291.08, 104.08], ["M9", 291.08, 106.08], ["M9", 291.08, 108.08], ["M9", 291.08, 110.08], ["M9", 291.08, 112.08], ["M9", 291.08, 114.08], ["M9", 291.08, 138.08], ["M9", 291.08, 140.08], ["M9", 291.08, 142.08], ["M9", 291.08, 144.08], ["M9", 291.08, 146.08], ["M9", 291.08, 148.08], ["M9", 291.08, 150.08], ["M9", 291.08, 152.08], ["M9", 291.08, 154.08], ["M9", 291.08, 178.08], ["M9", 291.08, 180.08], ["M9", 291.08, 182.08], ["M9", 291.08, 184.08], ["M9", 291.08, 186.08], ["M9", 291.08, 188.08], ["M9", 291.08, 190.08], ["M9", 291.08, 192.08], ["M9", 291.08, 194.08], ["M9", 291.08, 218.08], ["M9", 291.08, 220.08], ["M9", 291.08, 222.08], ["M9", 291.08, 224.08], ["M9", 291.08, 226.08], ["M9", 291.08, 228.08], ["M9", 291.08, 230.08], ["M9", 291.08, 232.08], ["M9", 291.08, 234.08], ["M9", 331.08, 18.08], ["M9", 331.08, 20.08], ["M9", 331.08, 22.08], ["M9", 331.08, 24.08], ["M9", 331.08, 26.08], ["M9", 331.08, 28.08], ["M9", 331.08, 30.08], ["M9", 331.08, 32.08], ["M9", 331.08, 34.08], ["M9", 331.08, 58.08], ["M9", 331.08, 60.08], ["M9", 331.08, 62.08], ["M9", 331.08, 64.08], ["M9", 331.08, 66.08], ["M9", 331.08, 68.08], ["M9", 331.08, 70.08], ["M9", 331.08, 72.08], ["M9", 331.08, 74.08], ["M9", 331.08, 98.08], ["M9", 331.08, 100.08], ["M9", 331.08, 102.08], ["M9", 331.08, 104.08], ["M9", 331.08, 106.08], ["M9", 331.08, 108.08], ["M9", 331.08, 110.08], ["M9", 331.08, 112.08], ["M9", 331.08, 114.08], ["M9", 331.08, 138.08], ["M9", 331.08, 140.08], ["M9", 331.08, 142.08], ["M9", 331.08, 144.08], ["M9", 331.08, 146.08], ["M9", 331.08, 148.08], ["M9", 331.08, 150.08], ["M9", 331.08, 152.08], ["M9", 331.08, 154.08], ["M9", 331.08, 178.08], ["M9", 331.08, 180.08], ["M9", 331.08, 182.08], ["M9", 331.08, 184.08], ["M9", 331.08, 186.08], ["M9", 331.08, 188.08], ["M9", 331.08, 190.08], ["M9", 331.08, 192.08], ["M9", 331.08, 194.08], ["M9", 331.08, 218.08], ["M9", 331.08, 220.08], ["M9", 331.08, 222.08], ["M9", 331.08, 224.08], ["M9", 331.08, 226.08], ["M9", 331.08, 228.08], ["M9", 331.08, 230.08], ["M9", 331.08, 232.08], ["M9", 331.08, 234.08], ["M9", 371.08, 18.08], ["M9", 371.08, 20.08], ["M9", 371.08, 22.08], ["M9", 371.08, 24.08], ["M9", 371.08, 26.08], ["M9", 371.08, 28.08], ["M9", 371.08, 30.08], ["M9", 371.08, 32.08], ["M9", 371.08, 34.08], ["M9", 371.08, 58.08], ["M9", 371.08, 60.08], ["M9", 371.08, 62.08], ["M9", 371.08, 64.08], ["M9", 371.08, 66.08], ["M9", 371.08, 68.08], ["M9", 371.08, 70.08], ["M9", 371.08, 72.08], ["M9", 371.08, 74.08], ["M9", 371.08, 98.08], ["M9", 371.08, 100.08], ["M9", 371.08, 102.08], ["M9", 371.08, 104.08], ["M9", 371.08, 106.08], ["M9", 371.08, 108.08], ["M9", 371.08, 110.08], ["M9", 371.08, 112.08], ["M9", 371.08, 114.08], ["M9", 371.08, 138.08], ["M9", 371.08, 140.08], ["M9", 371.08, 142.08], ["M9", 371.08, 144.08], ["M9", 371.08, 146.08], ["M9", 371.08, 148.08], ["M9", 371.08, 150.08], ["M9", 371.08, 152.08], ["M9", 371.08, 154.08], ["M9", 371.08, 178.08], ["M9", 371.08, 180.08], ["M9", 371.08, 182.08], ["M9", 371.08, 184.08], ["M9", 371.08, 186.08], ["M9", 371.08, 188.08], ["M9", 371.08, 190.08], ["M9", 371.08, 192.08], ["M9", 371.08, 194.08], ["M9", 371.08, 218.08], ["M9", 371.08, 220.08], ["M9", 371.08, 222.08], ["M9", 371.08, 224.08], ["M9", 371.08, 226.08], ["M9", 371.08, 228.08], ["M9", 371.08, 230.08], ["M9", 371.08, 232.08], ["M9", 371.08, 234.08], ["M9", 411.08, 18.08], ["M9", 411.08, 20.08], ["M9", 411.08, 22.08], ["M9", 411.08, 24.08], ["M9", 411.08, 26.08], ["M9", 411.08, 28.08], ["M9", 411.08, 30.08], ["M9", 411.08, 32.08], ["M9", 411.08, 34.08], ["M9", 411.08, 58.08], ["M9", 411.08, 60.08], ["M9", 411.08, 62.08], ["M9", 411.08, 64.08], ["M9", 411.08, 66.08], ["M9", 411.08, 68.08], ["M9", 411.08, 70.08], ["M9", 411.08, 72.08], ["M9", 411.08, 74.08], ["M9", 411.08, 98.08], ["M9", 411.08, 100.08], ["M9", 411.08, 102.08], ["M9", 411.08, 104.08], ["M9", 411.08, 106.08], ["M9", 411.08, 108.08], ["M9", 411.08, 110.08], ["M9", 411.08, 112.08], ["M9", 411.08, 114.08], ["M9", 411.08, 138.08], ["M9", 411.08, 140.08], ["M9", 411.08, 142.08], ["M9", 411.08, 144.08], ["M9", 411.08, 146.08], ["M9", 411.08, 148.08], ["M9", 411.08, 150.08], ["M9", 411.08, 152.08], ["M9", 411.08, 154.08], ["M9", 411.08, 178.08], ["M9", 411.08, 180.08], ["M9", 411.08, 182.08], ["M9", 411.08, 184.08], ["M9", 411.08, 186.08], ["M9", 411.08, 188.08], ["M9", 411.08, 190.08], ["M9", 411.08, 192.08], ["M9", 411.08, 194.08], ["M9", 411.08, 218.08], ["M9", 411.08, 220.08], ["M9", 411.08, 222.08], ["M9", 411.08, 224.08], ["M9", 411.08, 226.08], ["M9", 411.08, 228.08], ["M9", 411.08, 230.08], ["M9", 411.08, 232.08], ["M9", 411.08, 234.08], ["M9", 451.08, 18.08], ["M9", 451.08, 20.08], ["M9", 451.08, 22.08], ["M9", 451.08, 24.08], ["M9", 451.08, 26.08], ["M9", 451.08, 28.08], ["M9", 451.08, 30.08], ["M9", 451.08, 32.08], ["M9", 451.08, 34.08], ["M9", 451.08, 58.08], ["M9", 451.08, 60.08], ["M9", 451.08, 62.08], ["M9", 451.08, 64.08], ["M9", 451.08, 66.08], ["M9", 451.08, 68.08], ["M9", 451.08, 70.08], ["M9", 451.08, 72.08], ["M9", 451.08, 74.08], ["M9", 451.08, 98.08], ["M9", 451.08, 100.08], ["M9", 451.08, 102.08], ["M9", 451.08, 104.08], ["M9", 451.08, 106.08], ["M9", 451.08, 108.08], ["M9", 451.08, 110.08], ["M9", 451.08, 112.08], ["M9", 451.08, 114.08], ["M9", 451.08, 138.08], ["M9", 451.08, 140.08], ["M9", 451.08, 142.08], ["M9", 451.08, 144.08], ["M9", 451.08, 146.08], ["M9", 451.08, 148.08], ["M9", 451.08, 150.08], ["M9", 451.08, 152.08], ["M9", 451.08, 154.08], ["M9", 451.08, 178.08], ["M9", 451.08, 180.08], ["M9", 451.08, 182.08], ["M9", 451.08, 184.08], ["M9", 451.08, 186.08], ["M9", 451.08, 188.08], ["M9", 451.08, 190.08], ["M9", 451.08, 192.08], ["M9", 451.08, 194.08], ["M9", 451.08, 218.08], ["M9", 451.08, 220.08], ["M9", 451.08, 222.08], ["M9", 451.08, 224.08], ["M9", 451.08, 226.08], ["M9", 451.08, 228.08], ["M9", 451.08, 230.08], ["M9", 451.08, 232.08], ["M9", 451.08, 234.08], ["M9", 491.08, 18.08], ["M9", 491.08, 20.08], ["M9", 491.08, 22.08], ["M9", 491.08, 24.08], ["M9", 491.08, 26.08], ["M9", 491.08, 28.08], ["M9", 491.08, 30.08], ["M9", 491.08, 32.08], ["M9", 491.08, 34.08], ["M9", 491.08, 58.08], ["M9", 491.08, 60.08], ["M9", 491.08, 62.08], ["M9", 491.08, 64.08], ["M9", 491.08, 66.08], ["M9", 491.08, 68.08], ["M9", 491.08, 70.08], ["M9", 491.08, 72.08], ["M9", 491.08, 74.08], ["M9", 491.08, 98.08], ["M9", 491.08, 100.08], ["M9", 491.08, 102.08], ["M9", 491.08, 104.08], ["M9", 491.08, 106.08], ["M9", 491.08, 108.08], ["M9", 491.08, 110.08], ["M9", 491.08, 112.08], ["M9", 491.08, 114.08], ["M9", 491.08, 138.08], ["M9", 491.08, 140.08], ["M9", 491.08, 142.08], ["M9", 491.08, 144.08], ["M9", 491.08, 146.08], ["M9", 491.08, 148.08], ["M9", 491.08, 150.08], ["M9", 491.08, 152.08], ["M9", 491.08, 154.08], ["M9", 491.08, 178.08], ["M9", 491.08, 180.08], ["M9", 491.08, 182.08], ["M9", 491.08, 184.08], ["M9", 491.08, 186.08], ["M9", 491.08, 188.08], ["M9", 491.08, 190.08], ["M9", 491.08, 192.08], ["M9", 491.08, 194.08], ["M9", 491.08, 218.08], ["M9", 491.08, 220.08], ["M9", 491.08, 222.08], ["M9", 491.08, 224.08], ["M9", 491.08, 226.08], ["M9", 491.08, 228.08], ["M9", 491.08, 230.08], ["M9", 491.08, 232.08], ["M9", 491.08, 234.08]]
