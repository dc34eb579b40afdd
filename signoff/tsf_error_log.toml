# Release 1.1: the first-error log, made as a functional ECO on the release 1.0 layout
include = "signoff/tsf.limits.toml"
design = "eco/error_log/design.json"
name = "tsf_error_log"

[vars]
layout = "build/error_log/layout"

[files]
synth = "build/error_log/synth/tsf.v"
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

# The release 1.0 layout after its timing ECO stage, as the ECO stage read it
[frozen]
start = "$layout/start.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "the netlist patch removes these gates of the old read multiplexer cones, which its reconnections leave without loads; no other start cell is removed or moved"
# Written by flow/eco/frozen_except.py from the netlist patch: 113 removed cells
except = [
  "_068454_", "_068463_", "_068467_", "_068472_", "_068474_", "_068476_", "_068477_", "_068478_",
  "_068479_", "_068480_", "_068481_", "_068482_", "_068483_", "_068484_", "_068485_", "_068486_",
  "_068487_", "_068488_", "_068489_", "_068490_", "_068491_", "_068492_", "_068493_", "_068494_",
  "_068496_", "_068497_", "_068498_", "_068499_", "_068500_", "_068501_", "_068502_", "_068503_",
  "_068504_", "_068509_", "_068510_", "_068511_", "_068512_", "_068513_", "_068514_", "_068515_",
  "_068516_", "_068517_", "_068518_", "_068519_", "_068520_", "_068521_", "_068522_", "_068523_",
  "_068524_", "_068529_", "_068530_", "_068534_", "_068538_", "_068540_", "_068542_", "_068543_",
  "_068546_", "_068547_", "_068551_", "_068552_", "_068553_", "_068554_", "_068555_", "_068556_",
  "_068557_", "_068559_", "_068560_", "_068561_", "_068562_", "_068563_", "_068564_", "_068565_",
  "_068566_", "_068567_", "_068568_", "_068570_", "_068571_", "_068572_", "_068573_", "_068577_",
  "_068578_", "_068579_", "_068580_", "_068581_", "_068582_", "_068583_", "_068584_", "_068585_",
  "_068586_", "_068587_", "_068588_", "_068589_", "_068590_", "_068591_", "_068597_", "_068598_",
  "_068599_", "_068600_", "_068601_", "_068602_", "_068603_", "_068604_", "rebuffer3684", "rebuffer3685",
  "rebuffer7134", "rebuffer7135", "rebuffer963", "rebuffer964", "rebuffer967", "rebuffer968", "rebuffer969", "rebuffer978",
  "rebuffer980",
]

# Bounds of the ECO, derived from the netlist patch before the layout stages
# ran (runs/eco_error_log.rst): 346 patch cells, at most one repair buffer per
# new net (346), and twice the 650 nets on the patch's own pins
[[goal]]
figure = "cells_added"
max = 692

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1300
