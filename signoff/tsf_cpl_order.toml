# Release 1.3: completions in acceptance order after a flush-all and ports held through a short core
# reset, made as a third functional ECO on the release 1.2 layout
include = "signoff/tsf.limits.toml"
design = "eco/cpl_order/design.json"
name = "tsf_cpl_order"

[vars]
layout = "build/cpl_order/layout"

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

# The release 1.2 layout after its timing ECO stage, as the ECO stage read it
[frozen]
start = "$layout/start.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "the netlist patch removes these gates and repair buffers of the release 1.2 resolve select, slot write enables, count and resolved inputs and port gating, which its reconnections leave without loads; no other start cell is removed or moved"
# Written by flow/eco/frozen_except.py from the netlist patch: 568 removed cells
except = [
  "_046109_", "_046110_", "_046111_", "_046112_", "_046113_", "_046114_", "_046115_", "_046116_",
  "_046117_", "_046118_", "_046119_", "_046120_", "_046121_", "_046122_", "_046123_", "_046124_",
  "_046125_", "_046126_", "_046127_", "_046128_", "_046129_", "_046130_", "_046131_", "_046132_",
  "_046515_", "_046516_", "_046518_", "_049585_", "_049586_", "_049589_", "_049592_", "_049595_",
  "_049601_", "_049604_", "_049607_", "_049610_", "_049613_", "_049616_", "_049620_", "_049623_",
  "_049627_", "_049630_", "_049633_", "_050413_", "_050507_", "_050508_", "_050509_", "_050510_",
  "_050514_", "_050519_", "_050550_", "_050582_", "_050595_", "_050608_", "_050611_", "_050619_",
  "_050620_", "_050644_", "_050646_", "_050647_", "_050648_", "_050654_", "_050655_", "_050656_",
  "_050658_", "_050659_", "_050660_", "_050661_", "_050662_", "_050664_", "_050675_", "_050679_",
  "_050680_", "_050681_", "_050682_", "_050683_", "_050684_", "_050685_", "_050690_", "_050691_",
  "_050692_", "_050693_", "_050694_", "_050697_", "_050698_", "_050699_", "_050700_", "_050701_",
  "_050702_", "_050703_", "_050704_", "_050705_", "_050706_", "_050707_", "_050710_", "_050711_",
  "_050712_", "_050713_", "_050714_", "_050719_", "_050720_", "_050721_", "_050722_", "_050723_",
  "_050725_", "_050727_", "_050728_", "_050731_", "_050732_", "_050733_", "_050734_", "_050735_",
  "_050736_", "_050737_", "_050738_", "_050741_", "_050742_", "_050743_", "_050744_", "_050745_",
  "_050746_", "_050747_", "_050748_", "_050753_", "_050754_", "_050755_", "_050756_", "_050761_",
  "_050762_", "_050763_", "_050768_", "_050769_", "_050770_", "_050774_", "_050775_", "_050776_",
  "_050781_", "_050782_", "_050785_", "_050786_", "_050789_", "_050790_", "_050794_", "_050795_",
  "_050796_", "_050801_", "_050805_", "_050806_", "_050809_", "_050811_", "_050814_", "_050815_",
  "_050816_", "_050819_", "_050820_", "_050823_", "_050824_", "_050827_", "_050828_", "_050833_",
  "_050834_", "_050835_", "_050839_", "_050841_", "_050843_", "_050845_", "_050847_", "_050849_",
  "_050851_", "_050853_", "_050855_", "_050857_", "_050859_", "_050862_", "_050864_", "_050866_",
  "_050868_", "_050871_", "_050872_", "_050873_", "_050877_", "_050879_", "_050881_", "_050883_",
  "_050885_", "_050891_", "_050895_", "_050900_", "_050906_", "_050909_", "_053371_", "_055268_",
  "_055269_", "_055272_", "_055273_", "_055274_", "_055275_", "_055276_", "_055277_", "_055278_",
  "_055279_", "_055280_", "_055281_", "_055282_", "_055283_", "_055284_", "_055285_", "_055286_",
  "_055287_", "_055288_", "_055289_", "_055290_", "_057653_", "_057654_", "_057655_", "_057656_",
  "_057657_", "_057658_", "_057659_", "_057660_", "_066978_", "_066979_", "_066980_", "_066981_",
  "_066982_", "_066983_", "_066985_", "_066986_", "_069557_", "_069558_", "_069559_", "_069560_",
  "_069563_", "_069565_", "_069566_", "_069567_", "_069568_", "_069569_", "_069570_", "_069573_",
  "_069575_", "_069576_", "_069577_", "_069578_", "_069579_", "_069580_", "_069581_", "_069584_",
  "_069586_", "_069587_", "_069588_", "_069589_", "_069590_", "_069591_", "_069594_", "_069595_",
  "_069596_", "_069597_", "_069622_", "_069623_", "_069624_", "_069625_", "_069626_", "_069627_",
  "_069628_", "_069629_", "_069630_", "_069631_", "_069632_", "_069633_", "_069634_", "_069635_",
  "_069636_", "_069637_", "_069638_", "_069639_", "_069640_", "_069641_", "_069642_", "_069643_",
  "_069644_", "_069645_", "_069646_", "_069647_", "_069648_", "_069649_", "_069650_", "_069651_",
  "_069652_", "_069653_", "_069654_", "_069655_", "_069656_", "_069657_", "_069658_", "_069659_",
  "_069660_", "_069661_", "_069662_", "_069663_", "_069664_", "_069665_", "_069666_", "_069667_",
  "_069668_", "_069669_", "_069670_", "_069671_", "_069672_", "_069673_", "_069674_", "_069675_",
  "_069676_", "_069677_", "_069678_", "_069679_", "_069680_", "_069681_", "_069682_", "_069683_",
  "_069684_", "_069685_", "_069686_", "_069687_", "_069688_", "_069689_", "_069690_", "_069691_",
  "_069692_", "_069693_", "_069694_", "_069695_", "_069696_", "_069697_", "_069698_", "_069699_",
  "_069700_", "_069701_", "_069702_", "_069703_", "_069704_", "_069705_", "_069706_", "_069707_",
  "_069708_", "_069709_", "_069710_", "_069711_", "_069712_", "_069713_", "_069714_", "_069715_",
  "_069716_", "_069717_", "_069718_", "_069719_", "_069720_", "_069721_", "_069722_", "_069723_",
  "_069724_", "_069725_", "_069726_", "_069727_", "_069728_", "_069729_", "_069730_", "_069731_",
  "_069732_", "_069733_", "_069734_", "_069735_", "_069736_", "_069737_", "_069738_", "_069739_",
  "_069740_", "_069741_", "_069742_", "_069743_", "_069744_", "_069745_", "_069746_", "_069747_",
  "_069748_", "_069749_", "_069750_", "_069751_", "_069752_", "_069753_", "_069754_", "_069755_",
  "_069756_", "_069757_", "_069758_", "_069759_", "_069760_", "_069761_", "_069762_", "_069763_",
  "_069764_", "_069765_", "_069766_", "_069767_", "_069768_", "_069770_", "_069771_", "_069772_",
  "_069773_", "_069775_", "_069776_", "_069777_", "_069778_", "_069779_", "_069780_", "_069781_",
  "_069782_", "_069783_", "_069784_", "_069785_", "_069786_", "_069788_", "_069789_", "_069790_",
  "_069791_", "_069793_", "_069794_", "_069795_", "_069796_", "_069797_", "_069798_", "_069799_",
  "_069800_", "_069801_", "_069802_", "_069803_", "_069804_", "_069805_", "_069806_", "_069807_",
  "_069808_", "_069809_", "_069810_", "_069811_", "_069812_", "_069813_", "_069814_", "_069815_",
  "_069816_", "_069836_", "_069837_", "_069841_", "_069842_", "_069846_", "_069847_", "_072361_",
  "_072362_", "_072363_", "_072364_", "_072365_", "_072366_", "_072367_", "_072368_", "_072369_",
  "_072370_", "_072371_", "_072372_", "_072835_", "_072836_", "_072837_", "_072839_", "_072840_",
  "_072841_", "_072842_", "_072845_", "_072846_", "_072849_", "_072850_", "_072851_", "_072852_",
  "_072856_", "_072857_", "_072858_", "_072859_", "_072860_", "_072861_", "_072863_", "_072864_",
  "_077678_", "_077679_", "_077680_", "eco12_069501", "eco12_069507", "eco12_069508", "eco12_069515", "eco12_069524",
  "eco12_069525", "eco12_069526", "eco12_inv_018898", "eco12_inv_025784", "eco12_inv_037122", "load_slew3784", "rebuffer2691", "rebuffer2692",
  "rebuffer2693", "rebuffer2694", "rebuffer3434", "rebuffer3435", "rebuffer3436", "rebuffer3437", "rebuffer363", "rebuffer364",
  "rebuffer367", "rebuffer7254", "rebuffer7353", "rebuffer7354", "rebuffer7355", "rebuffer7356", "rebuffer7357", "rebuffer7358",
  "rebuffer7375", "remap4967", "remap7480", "remap7492", "remap7493", "remap7527", "remap7540", "remap7543",
  "remap7544", "remap7555", "remap7562", "remap7564", "remap7565", "remap7566", "remap7568", "remap7605",
  "remap7606", "remap7654", "remap7655", "remap7656", "remap7657", "remap7905", "remap7906", "remap7936",
  "remap7937", "remap7955", "remap7960", "remap7969", "remap7970", "remap7971", "remap7972", "remap7973",
  "remap7974", "remap8090", "remap8113", "remap8114", "remap8115", "remap8116", "remap8117", "remap8127",
  "remap8128", "remap8192", "remap8193", "remap8201", "remap8204", "remap8205", "remap8217", "remap8218",
]

# Bounds of the ECO, derived from the netlist patch before the layout stages
# ran (runs/eco_cpl_order.rst): 1,105 patch cells, at most one repair buffer
# per new net (1,105), and twice the 1,623 nets on the patch's own pins
[[goal]]
figure = "cells_added"
max = 2210

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3246
