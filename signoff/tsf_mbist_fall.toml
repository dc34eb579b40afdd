# Release 1.5: the RTL of release 1.4 with the sweep after the fall of mbist_mode mended, a new
# layout in the compact outline of release 1.3C from the synthesized release 1.5 netlist
include = "signoff/tsf_compact.limits.toml"
design = "eco/mbist_fall/design.json"
name = "tsf_mbist_fall"

[vars]
layout = "build/mbist_fall/layout"

[files]
synth = "build/mbist_fall/synth/tsf.v"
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
reason = "with test_mode low each reset pin is read only by the first flop of the two-flop reset synchronizer of its domain, since the test_mode bypass beside it is closed; the reset of every register and the enables of the ready and valid outputs follow the second flop, so assertion and release both act at an edge of the domain clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "in test_mode the reset synchronizers are bypassed, so the reset pins are data driven by the tester on clk_core"

# Mode pins
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "set before the clocks start and held for a whole scan session"

# Every mode's constraints hold mbist_mode at its value for that mode, so the tool finds no crossing
# from it to verify.
[[crossing]]
scheme = "static"
from = ["mbist_mode"]
reason = "may change with the clocks running and is read only by its two-flop synchronizer on clk_core; the ports, the pipeline, the BIST controller, the collar selects and the initialization act on the synchronized copy, so the macros pass to BIST after a rise, and the sweep starts after a fall, only once every transfer that the ports took has been looked up and written"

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
