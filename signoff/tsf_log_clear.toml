# Release 1.2: the first-error log clear, made as a second functional ECO on the release 1.1 layout
include = "signoff/tsf.limits.toml"
design = "eco/log_clear/design.json"
name = "tsf_log_clear"

[vars]
layout = "build/log_clear/layout"

[files]
synth = "build/log_clear/synth/tsf.v"
def = "$layout/tsf_final.def"
gds = "$layout/tsf_final.gds"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/tsf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsf_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tsf_mbist.sdc"]

# The kit's fakeram model ORs its writes, so simulation uses the project's own model.
[[macro]]
name = "fakeram7_256x34"
model = ["tests/models/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops after the floorplan and stitches them after the first global placement, and with scan_en low they load their functional data"

# Scan and capture at the 100 MHz test clock, against the tester's own registers on the same clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The scan ports keep the tester's budget in the functional modes, where their paths are cut
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port is driven by, or drives, a repeater of the cluster's own routing
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["core_active"]
reason = "each core drives core_active from its own reset, and the block reads it through a two-flop synchronizer on clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func", "mbist"]
reason = "reset pins asserted asynchronously and released through the two-flop reset synchronizer of their domain; the pins also gate the ready and valid outputs of their domain directly, so those outputs fall at the moment the pin falls, which the interface lists among the errata of releases 1.0 to 1.3"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "in test_mode the reset synchronizers are bypassed, so the reset pins are data driven by the tester on clk_core"

# Static mode pins
[[crossing]]
scheme = "static"
from = ["test_mode", "mbist_mode"]
reason = "set before the clocks start and held for a whole scan or BIST session; the ports, the pipeline and the BIST controller react to a two-flop synchronized copy of mbist_mode, while the collar multiplexers select from the pin itself, so a rise with lookups or queued writes in flight loses them, which the interface lists among the errata of releases 1.0 to 1.3"

# Ring and core handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req", "u_regs.ack"]
reason = "four-phase handshake levels, each read through a two-flop synchronizer on the far side"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_write", "u_ring.req_addr", "u_ring.req_wdata", "u_regs.ack_rdata"]
reason = "held stable while the request or acknowledge is high, and taken only under the synchronized level"

# Byte offset of the snooped address
[[allow]]
what = "unread_input"
names = ["snp_data[0]", "snp_data[1]", "snp_data[2]", "snp_data[3]", "snp_data[4]", "snp_data[5]"]
reason = "the filter tracks 64-byte lines, so the byte offset of a snooped write is not needed"

# The release 1.1 layout after its timing ECO stage, as the ECO stage read it
[frozen]
start = "$layout/start.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "the netlist patch removes these gates and repair buffers of the release 1.1 clear compare and of the read cones of the ID bits, which its reconnections leave without loads; no other start cell is removed or moved"
# Written by flow/eco/frozen_except.py from the netlist patch: 79 removed cells
except = [
  "eco_068987", "eco_068996", "eco_069012", "eco_069015", "eco_069017", "eco_069018", "eco_069019", "eco_069020",
  "eco_069021", "eco_069022", "eco_069023", "eco_069024", "eco_069614", "eco_069616", "eco_069621", "eco_069624",
  "eco_069650", "eco_069652", "eco_069655", "eco_069656", "eco_069657", "eco_069658", "eco_069659", "eco_069660",
  "eco_069663", "eco_069665", "eco_069666", "eco_069667", "eco_069668", "eco_069669", "eco_069670", "eco_069671",
  "eco_069672", "eco_069673", "eco_069674", "eco_069675", "eco_069676", "eco_069677", "eco_069678", "eco_069679",
  "eco_069680", "eco_069681", "eco_069682", "eco_069683", "eco_069684", "eco_069685", "eco_069686", "eco_069687",
  "eco_069688", "eco_069689", "eco_069690", "eco_069691", "eco_069692", "eco_069693", "eco_069694", "eco_069695",
  "eco_069696", "eco_069697", "eco_069698", "eco_069699", "eco_069700", "eco_069701", "eco_069702", "eco_069703",
  "eco_077269", "eco_077270", "eco_077271", "load_slew11221", "rebuffer11228", "rebuffer11234", "rebuffer11235", "rebuffer11236",
  "rebuffer11239", "rebuffer11240", "rebuffer11241", "rebuffer11242", "rebuffer11243", "rebuffer11244", "rebuffer11245",
]

# Bounds of the ECO, derived from the netlist patch before the layout stages
# ran (runs/eco_log_clear.rst): 81 patch cells, at most one repair buffer per
# new net (81), and twice the 210 nets on the patch's own pins
[[goal]]
figure = "cells_added"
max = 162

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 420
