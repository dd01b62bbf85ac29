include = "signoff/orcas_epc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/orcas_epc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/orcas_epc/base/6_final.odb"
gds = "build/flow/results/asap7/orcas_epc/base/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each through its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_config.acknowledge"]
reason = "the two bits of the four-phase configuration handshake between ring_clk and clk"

[[crossing]]
scheme = "other"
from = ["scan_lockup"]
modes = ["shift"]
reason = "the ring_clk flops lead one scan chain, and a negative-level lockup latch on ring_clk passes their last bit to the clk flops after them, held for half a shift cycle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_operation", "u_ring_node.request_address", "u_ring_node.request_data", "u_config.response_data"]
reason = "request word and response byte, held from before the request or acknowledge rises until it falls"

# PORTS BEYOND THE LOCKED LIMITS
# The ready outputs, result_tready, the shift mode and the scan ports take the
# budgets of doc/plan.rst; the locked file names only the functional streams.

[[timing.port]]
name = "result_tready"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*_tready"
modes = ["func", "shift"]
output_ns = [0.0, 0.5]
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "gray_t*"
modes = ["shift"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "background_t*"
modes = ["shift"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "edge_t*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "result_t*"
modes = ["shift"]
output_ns = [0.0, 0.5]
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_pct = [0, 40]

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

# SCAN
# The flow stitches the chains after the first placement, so the synthesized
# netlist has neither the chains nor the lockup latch.

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains stitched by flow/scripts/scan_stitch.tcl after the first placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the ring_clk flops at the head of one scan chain and the clk flops that follow them"

[[allow]]
what = "constant_output"
names = ["result_tdata[20]", "result_tdata[21]", "result_tdata[22]", "result_tdata[23]", "result_tdata[24]", "result_tdata[25]", "result_tdata[26]", "result_tdata[27]", "result_tdata[28]", "result_tdata[29]", "result_tdata[30]", "result_tdata[31]", "result_tdata[32]", "result_tdata[33]", "result_tdata[34]", "result_tdata[35]", "result_tdata[36]", "result_tdata[37]", "result_tdata[38]", "result_tdata[39]", "result_tdata[40]", "result_tdata[41]", "result_tdata[42]", "result_tdata[43]", "result_tdata[44]", "result_tdata[45]", "result_tdata[46]", "result_tdata[47]", "result_tdata[48]", "result_tdata[49]", "result_tdata[50]", "result_tdata[51]"]
reason = "result payload bits 51:20, which no record type uses and which the interface defines as 0 (doc/interface.rst, Result stream)"

[[allow]]
what = "unread_input"
names = ["edge_tdata[45]", "edge_tdata[46]", "edge_tdata[47]", "edge_tdata[48]", "edge_tdata[49]", "edge_tdata[50]", "edge_tdata[51]", "edge_tdata[52]", "edge_tdata[53]", "edge_tdata[54]", "edge_tdata[55]", "edge_tdata[56]", "edge_tdata[57]", "edge_tdata[58]", "edge_tdata[59]", "edge_tdata[60]", "edge_tdata[61]", "edge_tdata[62]", "edge_tdata[63]", "edge_tlast"]
reason = "target-edge record bits 63:45 are reserved and edge_tlast is not used by the block (doc/interface.rst, Target-edge stream)"

# POWER GOALS
# The clock network's power, at least a fifth off release 1.0's 11.34 mW,
# and the whole block's, in sign-off's workload run.

[[goal]]
figure = "clock_power_mw"
max = 9.0

[[goal]]
figure = "power_mw"
max = 52.5

# POWER
# Feed points on the M9 straps under the chip's bump pads, 20 um squares in a
# 50 um array for each rail, one point every 2 um along each strap under a
# pad. The list is generated from the placed grid by "make power-sources"
# (flow/scripts/power_sources.tcl). The macros' power is the locked figure.

[power]
sources.VDD = [
  ["M9", 30.360, 18.160],
  ["M9", 30.360, 20.160],
  ["M9", 30.360, 22.160],
  ["M9", 30.360, 24.160],
  ["M9", 30.360, 26.160],
  ["M9", 30.360, 28.160],
  ["M9", 30.360, 30.160],
  ["M9", 30.360, 32.160],
  ["M9", 30.360, 34.160],
  ["M9", 30.360, 36.160],
  ["M9", 24.360, 18.160],
  ["M9", 24.360, 20.160],
  ["M9", 24.360, 22.160],
  ["M9", 24.360, 24.160],
  ["M9", 24.360, 26.160],
  ["M9", 24.360, 28.160],
  ["M9", 24.360, 30.160],
  ["M9", 24.360, 32.160],
  ["M9", 24.360, 34.160],
  ["M9", 24.360, 36.160],
  ["M9", 18.360, 18.160],
  ["M9", 18.360, 20.160],
  ["M9", 18.360, 22.160],
  ["M9", 18.360, 24.160],
  ["M9", 18.360, 26.160],
  ["M9", 18.360, 28.160],
  ["M9", 18.360, 30.160],
  ["M9", 18.360, 32.160],
  ["M9", 18.360, 34.160],
  ["M9", 18.360, 36.160],
  ["M9", 84.360, 18.160],
  ["M9", 84.360, 20.160],
  ["M9", 84.360, 22.160],
  ["M9", 84.360, 24.160],
  ["M9", 84.360, 26.160],
  ["M9", 84.360, 28.160],
  ["M9", 84.360, 30.160],
  ["M9", 84.360, 32.160],
  ["M9", 84.360, 34.160],
  ["M9", 84.360, 36.160],
  ["M9", 78.360, 18.160],
  ["M9", 78.360, 20.160],
  ["M9", 78.360, 22.160],
  ["M9", 78.360, 24.160],
  ["M9", 78.360, 26.160],
  ["M9", 78.360, 28.160],
  ["M9", 78.360, 30.160],
  ["M9", 78.360, 32.160],
  ["M9", 78.360, 34.160],
  ["M9", 78.360, 36.160],
  ["M9", 72.360, 18.160],
  ["M9", 72.360, 20.160],
  ["M9", 72.360, 22.160],
  ["M9", 72.360, 24.160],
  ["M9", 72.360, 26.160],
  ["M9", 72.360, 28.160],
  ["M9", 72.360, 30.160],
  ["M9", 72.360, 32.160],
  ["M9", 72.360, 34.160],
  ["M9", 72.360, 36.160],
  ["M9", 132.360, 18.160],
  ["M9", 132.360, 20.160],
  ["M9", 132.360, 22.160],
  ["M9", 132.360, 24.160],
  ["M9", 132.360, 26.160],
  ["M9", 132.360, 28.160],
  ["M9", 132.360, 30.160],
  ["M9", 132.360, 32.160],
  ["M9", 132.360, 34.160],
  ["M9", 132.360, 36.160],
  ["M9", 126.360, 18.160],
  ["M9", 126.360, 20.160],
  ["M9", 126.360, 22.160],
  ["M9", 126.360, 24.160],
  ["M9", 126.360, 26.160],
  ["M9", 126.360, 28.160],
  ["M9", 126.360, 30.160],
  ["M9", 126.360, 32.160],
  ["M9", 126.360, 34.160],
  ["M9", 126.360, 36.160],
  ["M9", 120.360, 18.160],
  ["M9", 120.360, 20.160],
  ["M9", 120.360, 22.160],
  ["M9", 120.360, 24.160],
  ["M9", 120.360, 26.160],
  ["M9", 120.360, 28.160],
  ["M9", 120.360, 30.160],
  ["M9", 120.360, 32.160],
  ["M9", 120.360, 34.160],
  ["M9", 120.360, 36.160],
  ["M9", 180.360, 18.160],
  ["M9", 180.360, 20.160],
  ["M9", 180.360, 22.160],
  ["M9", 180.360, 24.160],
  ["M9", 180.360, 26.160],
  ["M9", 180.360, 28.160],
  ["M9", 180.360, 30.160],
  ["M9", 180.360, 32.160],
  ["M9", 180.360, 34.160],
  ["M9", 180.360, 36.160],
  ["M9", 174.360, 18.160],
  ["M9", 174.360, 20.160],
  ["M9", 174.360, 22.160],
  ["M9", 174.360, 24.160],
  ["M9", 174.360, 26.160],
  ["M9", 174.360, 28.160],
  ["M9", 174.360, 30.160],
  ["M9", 174.360, 32.160],
  ["M9", 174.360, 34.160],
  ["M9", 174.360, 36.160],
  ["M9", 168.360, 18.160],
  ["M9", 168.360, 20.160],
  ["M9", 168.360, 22.160],
  ["M9", 168.360, 24.160],
  ["M9", 168.360, 26.160],
  ["M9", 168.360, 28.160],
  ["M9", 168.360, 30.160],
  ["M9", 168.360, 32.160],
  ["M9", 168.360, 34.160],
  ["M9", 168.360, 36.160],
  ["M9", 30.360, 68.160],
  ["M9", 30.360, 70.160],
  ["M9", 30.360, 72.160],
  ["M9", 30.360, 74.160],
  ["M9", 30.360, 76.160],
  ["M9", 30.360, 78.160],
  ["M9", 30.360, 80.160],
  ["M9", 30.360, 82.160],
  ["M9", 30.360, 84.160],
  ["M9", 30.360, 86.160],
  ["M9", 24.360, 68.160],
  ["M9", 24.360, 70.160],
  ["M9", 24.360, 72.160],
  ["M9", 24.360, 74.160],
  ["M9", 24.360, 76.160],
  ["M9", 24.360, 78.160],
  ["M9", 24.360, 80.160],
  ["M9", 24.360, 82.160],
  ["M9", 24.360, 84.160],
  ["M9", 24.360, 86.160],
  ["M9", 18.360, 68.160],
  ["M9", 18.360, 70.160],
  ["M9", 18.360, 72.160],
  ["M9", 18.360, 74.160],
  ["M9", 18.360, 76.160],
  ["M9", 18.360, 78.160],
  ["M9", 18.360, 80.160],
  ["M9", 18.360, 82.160],
  ["M9", 18.360, 84.160],
  ["M9", 18.360, 86.160],
  ["M9", 84.360, 68.160],
  ["M9", 84.360, 70.160],
  ["M9", 84.360, 72.160],
  ["M9", 84.360, 74.160],
  ["M9", 84.360, 76.160],
  ["M9", 84.360, 78.160],
  ["M9", 84.360, 80.160],
  ["M9", 84.360, 82.160],
  ["M9", 84.360, 84.160],
  ["M9", 84.360, 86.160],
  ["M9", 78.360, 68.160],
  ["M9", 78.360, 70.160],
  ["M9", 78.360, 72.160],
  ["M9", 78.360, 74.160],
  ["M9", 78.360, 76.160],
  ["M9", 78.360, 78.160],
  ["M9", 78.360, 80.160],
  ["M9", 78.360, 82.160],
  ["M9", 78.360, 84.160],
  ["M9", 78.360, 86.160],
  ["M9", 72.360, 68.160],
  ["M9", 72.360, 70.160],
  ["M9", 72.360, 72.160],
  ["M9", 72.360, 74.160],
  ["M9", 72.360, 76.160],
  ["M9", 72.360, 78.160],
  ["M9", 72.360, 80.160],
  ["M9", 72.360, 82.160],
  ["M9", 72.360, 84.160],
  ["M9", 72.360, 86.160],
  ["M9", 132.360, 68.160],
  ["M9", 132.360, 70.160],
  ["M9", 132.360, 72.160],
  ["M9", 132.360, 74.160],
  ["M9", 132.360, 76.160],
  ["M9", 132.360, 78.160],
  ["M9", 132.360, 80.160],
  ["M9", 132.360, 82.160],
  ["M9", 132.360, 84.160],
  ["M9", 132.360, 86.160],
  ["M9", 126.360, 68.160],
  ["M9", 126.360, 70.160],
  ["M9", 126.360, 72.160],
  ["M9", 126.360, 74.160],
  ["M9", 126.360, 76.160],
  ["M9", 126.360, 78.160],
  ["M9", 126.360, 80.160],
  ["M9", 126.360, 82.160],
  ["M9", 126.360, 84.160],
  ["M9", 126.360, 86.160],
  ["M9", 120.360, 68.160],
  ["M9", 120.360, 70.160],
  ["M9", 120.360, 72.160],
  ["M9", 120.360, 74.160],
  ["M9", 120.360, 76.160],
  ["M9", 120.360, 78.160],
  ["M9", 120.360, 80.160],
  ["M9", 120.360, 82.160],
  ["M9", 120.360, 84.160],
  ["M9", 120.360, 86.160],
  ["M9", 180.360, 68.160],
  ["M9", 180.360, 70.160],
  ["M9", 180.360, 72.160],
  ["M9", 180.360, 74.160],
  ["M9", 180.360, 76.160],
  ["M9", 180.360, 78.160],
  ["M9", 180.360, 80.160],
  ["M9", 180.360, 82.160],
  ["M9", 180.360, 84.160],
  ["M9", 180.360, 86.160],
  ["M9", 174.360, 68.160],
  ["M9", 174.360, 70.160],
  ["M9", 174.360, 72.160],
  ["M9", 174.360, 74.160],
  ["M9", 174.360, 76.160],
  ["M9", 174.360, 78.160],
  ["M9", 174.360, 80.160],
  ["M9", 174.360, 82.160],
  ["M9", 174.360, 84.160],
  ["M9", 174.360, 86.160],
  ["M9", 168.360, 68.160],
  ["M9", 168.360, 70.160],
  ["M9", 168.360, 72.160],
  ["M9", 168.360, 74.160],
  ["M9", 168.360, 76.160],
  ["M9", 168.360, 78.160],
  ["M9", 168.360, 80.160],
  ["M9", 168.360, 82.160],
  ["M9", 168.360, 84.160],
  ["M9", 168.360, 86.160],
  ["M9", 30.360, 118.160],
  ["M9", 30.360, 120.160],
  ["M9", 30.360, 122.160],
  ["M9", 30.360, 124.160],
  ["M9", 30.360, 126.160],
  ["M9", 30.360, 128.160],
  ["M9", 30.360, 130.160],
  ["M9", 30.360, 132.160],
  ["M9", 30.360, 134.160],
  ["M9", 30.360, 136.160],
  ["M9", 24.360, 118.160],
  ["M9", 24.360, 120.160],
  ["M9", 24.360, 122.160],
  ["M9", 24.360, 124.160],
  ["M9", 24.360, 126.160],
  ["M9", 24.360, 128.160],
  ["M9", 24.360, 130.160],
  ["M9", 24.360, 132.160],
  ["M9", 24.360, 134.160],
  ["M9", 24.360, 136.160],
  ["M9", 18.360, 118.160],
  ["M9", 18.360, 120.160],
  ["M9", 18.360, 122.160],
  ["M9", 18.360, 124.160],
  ["M9", 18.360, 126.160],
  ["M9", 18.360, 128.160],
  ["M9", 18.360, 130.160],
  ["M9", 18.360, 132.160],
  ["M9", 18.360, 134.160],
  ["M9", 18.360, 136.160],
  ["M9", 84.360, 118.160],
  ["M9", 84.360, 120.160],
  ["M9", 84.360, 122.160],
  ["M9", 84.360, 124.160],
  ["M9", 84.360, 126.160],
  ["M9", 84.360, 128.160],
  ["M9", 84.360, 130.160],
  ["M9", 84.360, 132.160],
  ["M9", 84.360, 134.160],
  ["M9", 84.360, 136.160],
  ["M9", 78.360, 118.160],
  ["M9", 78.360, 120.160],
  ["M9", 78.360, 122.160],
  ["M9", 78.360, 124.160],
  ["M9", 78.360, 126.160],
  ["M9", 78.360, 128.160],
  ["M9", 78.360, 130.160],
  ["M9", 78.360, 132.160],
  ["M9", 78.360, 134.160],
  ["M9", 78.360, 136.160],
  ["M9", 72.360, 118.160],
  ["M9", 72.360, 120.160],
  ["M9", 72.360, 122.160],
  ["M9", 72.360, 124.160],
  ["M9", 72.360, 126.160],
  ["M9", 72.360, 128.160],
  ["M9", 72.360, 130.160],
  ["M9", 72.360, 132.160],
  ["M9", 72.360, 134.160],
  ["M9", 72.360, 136.160],
  ["M9", 132.360, 118.160],
  ["M9", 132.360, 120.160],
  ["M9", 132.360, 122.160],
  ["M9", 132.360, 124.160],
  ["M9", 132.360, 126.160],
  ["M9", 132.360, 128.160],
  ["M9", 132.360, 130.160],
  ["M9", 132.360, 132.160],
  ["M9", 132.360, 134.160],
  ["M9", 132.360, 136.160],
  ["M9", 126.360, 118.160],
  ["M9", 126.360, 120.160],
  ["M9", 126.360, 122.160],
  ["M9", 126.360, 124.160],
  ["M9", 126.360, 126.160],
  ["M9", 126.360, 128.160],
  ["M9", 126.360, 130.160],
  ["M9", 126.360, 132.160],
  ["M9", 126.360, 134.160],
  ["M9", 126.360, 136.160],
  ["M9", 120.360, 118.160],
  ["M9", 120.360, 120.160],
  ["M9", 120.360, 122.160],
  ["M9", 120.360, 124.160],
  ["M9", 120.360, 126.160],
  ["M9", 120.360, 128.160],
  ["M9", 120.360, 130.160],
  ["M9", 120.360, 132.160],
  ["M9", 120.360, 134.160],
  ["M9", 120.360, 136.160],
  ["M9", 180.360, 118.160],
  ["M9", 180.360, 120.160],
  ["M9", 180.360, 122.160],
  ["M9", 180.360, 124.160],
  ["M9", 180.360, 126.160],
  ["M9", 180.360, 128.160],
  ["M9", 180.360, 130.160],
  ["M9", 180.360, 132.160],
  ["M9", 180.360, 134.160],
  ["M9", 180.360, 136.160],
  ["M9", 174.360, 118.160],
  ["M9", 174.360, 120.160],
  ["M9", 174.360, 122.160],
  ["M9", 174.360, 124.160],
  ["M9", 174.360, 126.160],
  ["M9", 174.360, 128.160],
  ["M9", 174.360, 130.160],
  ["M9", 174.360, 132.160],
  ["M9", 174.360, 134.160],
  ["M9", 174.360, 136.160],
  ["M9", 168.360, 118.160],
  ["M9", 168.360, 120.160],
  ["M9", 168.360, 122.160],
  ["M9", 168.360, 124.160],
  ["M9", 168.360, 126.160],
  ["M9", 168.360, 128.160],
  ["M9", 168.360, 130.160],
  ["M9", 168.360, 132.160],
  ["M9", 168.360, 134.160],
  ["M9", 168.360, 136.160],
]
sources.VSS = [
  ["M9", 57.360, 43.160],
  ["M9", 57.360, 45.160],
  ["M9", 57.360, 47.160],
  ["M9", 57.360, 49.160],
  ["M9", 57.360, 51.160],
  ["M9", 57.360, 53.160],
  ["M9", 57.360, 55.160],
  ["M9", 57.360, 57.160],
  ["M9", 57.360, 59.160],
  ["M9", 57.360, 61.160],
  ["M9", 51.360, 43.160],
  ["M9", 51.360, 45.160],
  ["M9", 51.360, 47.160],
  ["M9", 51.360, 49.160],
  ["M9", 51.360, 51.160],
  ["M9", 51.360, 53.160],
  ["M9", 51.360, 55.160],
  ["M9", 51.360, 57.160],
  ["M9", 51.360, 59.160],
  ["M9", 51.360, 61.160],
  ["M9", 45.360, 43.160],
  ["M9", 45.360, 45.160],
  ["M9", 45.360, 47.160],
  ["M9", 45.360, 49.160],
  ["M9", 45.360, 51.160],
  ["M9", 45.360, 53.160],
  ["M9", 45.360, 55.160],
  ["M9", 45.360, 57.160],
  ["M9", 45.360, 59.160],
  ["M9", 45.360, 61.160],
  ["M9", 105.360, 43.160],
  ["M9", 105.360, 45.160],
  ["M9", 105.360, 47.160],
  ["M9", 105.360, 49.160],
  ["M9", 105.360, 51.160],
  ["M9", 105.360, 53.160],
  ["M9", 105.360, 55.160],
  ["M9", 105.360, 57.160],
  ["M9", 105.360, 59.160],
  ["M9", 105.360, 61.160],
  ["M9", 99.360, 43.160],
  ["M9", 99.360, 45.160],
  ["M9", 99.360, 47.160],
  ["M9", 99.360, 49.160],
  ["M9", 99.360, 51.160],
  ["M9", 99.360, 53.160],
  ["M9", 99.360, 55.160],
  ["M9", 99.360, 57.160],
  ["M9", 99.360, 59.160],
  ["M9", 99.360, 61.160],
  ["M9", 93.360, 43.160],
  ["M9", 93.360, 45.160],
  ["M9", 93.360, 47.160],
  ["M9", 93.360, 49.160],
  ["M9", 93.360, 51.160],
  ["M9", 93.360, 53.160],
  ["M9", 93.360, 55.160],
  ["M9", 93.360, 57.160],
  ["M9", 93.360, 59.160],
  ["M9", 93.360, 61.160],
  ["M9", 159.360, 43.160],
  ["M9", 159.360, 45.160],
  ["M9", 159.360, 47.160],
  ["M9", 159.360, 49.160],
  ["M9", 159.360, 51.160],
  ["M9", 159.360, 53.160],
  ["M9", 159.360, 55.160],
  ["M9", 159.360, 57.160],
  ["M9", 159.360, 59.160],
  ["M9", 159.360, 61.160],
  ["M9", 153.360, 43.160],
  ["M9", 153.360, 45.160],
  ["M9", 153.360, 47.160],
  ["M9", 153.360, 49.160],
  ["M9", 153.360, 51.160],
  ["M9", 153.360, 53.160],
  ["M9", 153.360, 55.160],
  ["M9", 153.360, 57.160],
  ["M9", 153.360, 59.160],
  ["M9", 153.360, 61.160],
  ["M9", 147.360, 43.160],
  ["M9", 147.360, 45.160],
  ["M9", 147.360, 47.160],
  ["M9", 147.360, 49.160],
  ["M9", 147.360, 51.160],
  ["M9", 147.360, 53.160],
  ["M9", 147.360, 55.160],
  ["M9", 147.360, 57.160],
  ["M9", 147.360, 59.160],
  ["M9", 147.360, 61.160],
  ["M9", 201.360, 43.160],
  ["M9", 201.360, 45.160],
  ["M9", 201.360, 47.160],
  ["M9", 201.360, 49.160],
  ["M9", 201.360, 51.160],
  ["M9", 201.360, 53.160],
  ["M9", 201.360, 55.160],
  ["M9", 201.360, 57.160],
  ["M9", 201.360, 59.160],
  ["M9", 201.360, 61.160],
  ["M9", 195.360, 43.160],
  ["M9", 195.360, 45.160],
  ["M9", 195.360, 47.160],
  ["M9", 195.360, 49.160],
  ["M9", 195.360, 51.160],
  ["M9", 195.360, 53.160],
  ["M9", 195.360, 55.160],
  ["M9", 195.360, 57.160],
  ["M9", 195.360, 59.160],
  ["M9", 195.360, 61.160],
  ["M9", 57.360, 93.160],
  ["M9", 57.360, 95.160],
  ["M9", 57.360, 97.160],
  ["M9", 57.360, 99.160],
  ["M9", 57.360, 101.160],
  ["M9", 57.360, 103.160],
  ["M9", 57.360, 105.160],
  ["M9", 57.360, 107.160],
  ["M9", 57.360, 109.160],
  ["M9", 57.360, 111.160],
  ["M9", 51.360, 93.160],
  ["M9", 51.360, 95.160],
  ["M9", 51.360, 97.160],
  ["M9", 51.360, 99.160],
  ["M9", 51.360, 101.160],
  ["M9", 51.360, 103.160],
  ["M9", 51.360, 105.160],
  ["M9", 51.360, 107.160],
  ["M9", 51.360, 109.160],
  ["M9", 51.360, 111.160],
  ["M9", 45.360, 93.160],
  ["M9", 45.360, 95.160],
  ["M9", 45.360, 97.160],
  ["M9", 45.360, 99.160],
  ["M9", 45.360, 101.160],
  ["M9", 45.360, 103.160],
  ["M9", 45.360, 105.160],
  ["M9", 45.360, 107.160],
  ["M9", 45.360, 109.160],
  ["M9", 45.360, 111.160],
  ["M9", 105.360, 93.160],
  ["M9", 105.360, 95.160],
  ["M9", 105.360, 97.160],
  ["M9", 105.360, 99.160],
  ["M9", 105.360, 101.160],
  ["M9", 105.360, 103.160],
  ["M9", 105.360, 105.160],
  ["M9", 105.360, 107.160],
  ["M9", 105.360, 109.160],
  ["M9", 105.360, 111.160],
  ["M9", 99.360, 93.160],
  ["M9", 99.360, 95.160],
  ["M9", 99.360, 97.160],
  ["M9", 99.360, 99.160],
  ["M9", 99.360, 101.160],
  ["M9", 99.360, 103.160],
  ["M9", 99.360, 105.160],
  ["M9", 99.360, 107.160],
  ["M9", 99.360, 109.160],
  ["M9", 99.360, 111.160],
  ["M9", 93.360, 93.160],
  ["M9", 93.360, 95.160],
  ["M9", 93.360, 97.160],
  ["M9", 93.360, 99.160],
  ["M9", 93.360, 101.160],
  ["M9", 93.360, 103.160],
  ["M9", 93.360, 105.160],
  ["M9", 93.360, 107.160],
  ["M9", 93.360, 109.160],
  ["M9", 93.360, 111.160],
  ["M9", 159.360, 93.160],
  ["M9", 159.360, 95.160],
  ["M9", 159.360, 97.160],
  ["M9", 159.360, 99.160],
  ["M9", 159.360, 101.160],
  ["M9", 159.360, 103.160],
  ["M9", 159.360, 105.160],
  ["M9", 159.360, 107.160],
  ["M9", 159.360, 109.160],
  ["M9", 159.360, 111.160],
  ["M9", 153.360, 93.160],
  ["M9", 153.360, 95.160],
  ["M9", 153.360, 97.160],
  ["M9", 153.360, 99.160],
  ["M9", 153.360, 101.160],
  ["M9", 153.360, 103.160],
  ["M9", 153.360, 105.160],
  ["M9", 153.360, 107.160],
  ["M9", 153.360, 109.160],
  ["M9", 153.360, 111.160],
  ["M9", 147.360, 93.160],
  ["M9", 147.360, 95.160],
  ["M9", 147.360, 97.160],
  ["M9", 147.360, 99.160],
  ["M9", 147.360, 101.160],
  ["M9", 147.360, 103.160],
  ["M9", 147.360, 105.160],
  ["M9", 147.360, 107.160],
  ["M9", 147.360, 109.160],
  ["M9", 147.360, 111.160],
  ["M9", 201.360, 93.160],
  ["M9", 201.360, 95.160],
  ["M9", 201.360, 97.160],
  ["M9", 201.360, 99.160],
  ["M9", 201.360, 101.160],
  ["M9", 201.360, 103.160],
  ["M9", 201.360, 105.160],
  ["M9", 201.360, 107.160],
  ["M9", 201.360, 109.160],
  ["M9", 201.360, 111.160],
  ["M9", 195.360, 93.160],
  ["M9", 195.360, 95.160],
  ["M9", 195.360, 97.160],
  ["M9", 195.360, 99.160],
  ["M9", 195.360, 101.160],
  ["M9", 195.360, 103.160],
  ["M9", 195.360, 105.160],
  ["M9", 195.360, 107.160],
  ["M9", 195.360, 109.160],
  ["M9", 195.360, 111.160],
]
