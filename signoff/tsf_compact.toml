# Release 1.3C: the RTL of release 1.3 in the compact outline, a new layout from the synthesized
# release 1.3 netlist
include = "signoff/tsf_compact.limits.toml"
design = "eco/cpl_order/design.json"
name = "tsf_compact"

[vars]
layout = "build/compact/layout"

[files]
synth = "build/cpl_order/synth/tsf.v"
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
