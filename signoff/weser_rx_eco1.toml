include = ["signoff/weser_rx.limits.toml", "signoff/power_sources.toml"]
name = "weser_rx_eco1"
# every tool's time-out doubled, since make signoff runs the levels side by side on one machine: in R18, four runs at
# once slowed the RTL comparison of the patched levels past its steps' time-outs (over 7,200 s, against 774 s when
# run again beside two other runs) and left registers unmatched
patience = 2
design = "build/eco/design.json"

# release 1.1: the patched RTL's netlist and the ECO's layout
[files]
synth = "build/eco/synth/weser_rx.v"
def = "build/eco/9_eco.def"
gds = "build/eco/weser_rx.gds"

# the routed database of release 1.0
# the released gates that the ECO removed are those of the old read logic of u_regs.rdata_q, which
# no longer reaches a register; the list is the ECO's own (build/eco/9a_edit.removed) and the
# ECO's run writes it again, so a change shows as a failure here
# the clock tree gains the new flops, their two clock gates and the clock buffers under them,
# and the spare flops, whose clock pins are tied off
[frozen]
start = "build/flow/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 adds ERASED_LAST (27 flops under two new clock gates) and a spare-cell set, and removes the dead read logic of u_regs.rdata_q"
except = [
  "u_regs.erased_last*", "u_regs.drain_erased*", "u_regs.u_erased_last_gate*", "u_regs.u_drain_erased_gate*",
  "spare_*",
  "_046814_", "_052569_", "_052570_", "_052598_", "_052599_", "_052601_", "_052602_", "_052603_",
  "_052604_", "_052623_", "_052633_", "_052634_", "_052635_", "_052650_", "_052651_", "_052652_",
  "_052664_", "_052665_", "_052666_", "_052818_", "_052819_", "_052820_", "_052823_", "_052828_",
  "_052829_", "_052832_", "_052833_", "_052834_", "_052835_", "_052845_", "_052846_", "_052847_",
  "_052857_", "_052858_", "_052859_", "_052862_", "_052867_", "_052868_", "_052869_", "_052870_",
  "_052871_", "_052880_", "_052881_", "_052883_", "_052884_", "_052885_", "_052886_", "_052887_",
  "_052888_", "_052889_", "_052890_", "_052891_", "_052892_", "_052893_", "_052894_", "_052895_",
  "_052896_", "_052897_", "_052898_", "_052899_", "_052900_", "_052901_", "_052902_", "_052903_",
  "_052904_", "_052905_", "_052906_", "_052907_", "_052908_", "_052909_", "_052910_", "_052911_",
  "_052912_", "_052913_", "_052914_", "_052915_", "_052916_", "_052918_", "_052919_", "_052920_",
  "_052921_", "_052922_", "_052923_", "_052924_", "_052925_", "_052926_", "_052927_", "_052928_",
  "_052931_", "_052932_", "_052933_", "_052934_", "_052935_", "_052936_", "_052937_", "_052938_",
  "_052939_", "_052940_", "_052942_", "_052943_", "_052944_", "_052945_", "_052946_", "_052947_",
  "_052948_", "_052949_", "_052950_", "_052951_", "_052952_", "_052953_", "_052954_", "_052955_",
  "_052956_", "_052957_", "_052958_", "_052959_", "_052960_", "_052961_", "_052962_", "_052963_",
  "_052964_", "_052965_", "_052966_", "_052967_", "_052968_", "_052969_", "_052970_", "_052971_",
  "_052972_", "_052973_", "_052974_", "_052975_", "_052976_", "_052977_", "_052978_", "_052979_",
  "_052980_", "_052981_", "_052982_", "_052983_", "_052984_", "_052986_", "_052987_", "_052988_",
  "_052989_", "_052990_", "_052991_", "_052992_", "_052993_", "_052994_", "_052995_", "_052996_",
  "_052997_", "_052998_", "_052999_", "_059341_", "_059400_", "_062746_", "_062747_", "_062748_",
  "_062750_", "_062754_", "_062756_", "_062757_", "_062758_", "fanout11574", "fanout11576", "fanout11580",
  "fanout11582", "rebuffer3620", "rebuffer3623", "rebuffer3626", "rebuffer3713", "rebuffer3892", "rebuffer3906", "rebuffer3909",
  "rebuffer3912", "rebuffer3923", "rebuffer3927", "rebuffer3937", "rebuffer4197", "rebuffer4319", "rebuffer6818",
]

# the ECO's own targets, derived in the specification's section on release 1.1
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 773

[[goal]]
figure = "cells_removed"
max = 523

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["build/eco/src/tb/models/sram_fault_pkg.sv", "build/eco/src/tb/models/sram_behaviour.sv", "build/eco/src/tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["build/eco/src/tb/models/sram_fault_pkg.sv", "build/eco/src/tb/models/sram_behaviour.sv", "build/eco/src/tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["build/eco/src/tb/models/sram_fault_pkg.sv", "build/eco/src/tb/models/sram_behaviour.sv", "build/eco/src/tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

# drivers and loads, derived in the specification's timing budgets
[[timing.port]]
name = ["clk", "pclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["s_axis_tready"]
load_ff = 10

[[timing.port]]
name = ["m_axis_*", "irq"]
load_ff = 50

[[timing.port]]
name = ["prdata*", "pready", "pslverr", "scan_out*"]
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# the patched bench's runs carry the folder of their case files, and the sign-off names them by it
[power]
workload = "test=workload,cases=bench"

# inputs that the interface defines as ignored
[[allow]]
what = "unread_input"
names = ["penable", "paddr[0]", "paddr[1]", "pprot"]
reason = "the bridge takes a transfer in its setup phase, addresses are word aligned and pprot is ignored, as the interface states"

[[allow]]
what = "unread_input"
names = ["pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register has a writable bit above bit 3"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]", "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "the sample beat carries 12-bit I and Q in bits 11:0 and 27:16, and the other bits are ignored"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_q", "u_apb.ack_q", "u_apb.core_ready_q"]
reason = "levels of the APB handshake and the core's ready state, each through a sync2"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stage1_q", "u_rst_core.stage2_q"]
modes = ["func"]
reason = "the core reset, released through rst_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_apb.stage1_q", "u_rst_apb.stage2_q"]
modes = ["func"]
reason = "the APB reset, released through rst_sync"

[[crossing]]
scheme = "reset"
from = ["u_rst_apb.stage2_q"]
modes = ["func"]
reason = "the released APB reset, seen in clk as a level through u_apb_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.addr_q", "u_apb.dummy_q", "u_apb.strb_q", "u_apb.wdata_q", "u_apb.write_q"]
reason = "the held transfer, loaded only while no request is raised and read by clk only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q", "u_apb.refuse_q"]
to = ["u_apb.prdata_q", "u_apb.refused_q"]
reason = "the core's answer, held until the request falls and taken by pclk while the synchronized acknowledge is low before it rises"
