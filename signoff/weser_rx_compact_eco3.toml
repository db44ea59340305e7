include = ["signoff/weser_rx_compact.limits.toml", "signoff/power_sources_compact.toml"]
name = "weser_rx_compact_eco3"
# every tool's time-out doubled, as for the other levels that make signoff runs side by side
patience = 2
design = "build/compact_eco3/design.json"

# release 1.7: the ECO's last netlist and its layout
[files]
synth = "build/compact_eco3/9_eco.v"
def = "build/compact_eco3/9_eco.def"
gds = "build/compact_eco3/weser_rx.gds"

# the routed database of release 1.6, changed in metal only
[frozen]
start = "build/compact_eco2/9_eco.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.7 adds the slot writer's flag for a carrier's next burst by rewiring release 1.6's spare cells, and changes no cell"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the 131 nets whose pins the mapping changes (56 new, 30 ties of the used spares and 45 released nets: the cone
# inputs, the 6 nets of ~kept that hand their loads to the new gates, the used flops' chain links and release 1.6's two
# ID nets), and 7 nets that the detailed router moved aside for them
[[goal]]
figure = "nets_rerouted"
max = 138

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
model = ["build/compact_eco3/src/tb/models/sram_fault_pkg.sv", "build/compact_eco3/src/tb/models/sram_behaviour.sv", "build/compact_eco3/src/tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["build/compact_eco3/src/tb/models/sram_fault_pkg.sv", "build/compact_eco3/src/tb/models/sram_behaviour.sv", "build/compact_eco3/src/tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["build/compact_eco3/src/tb/models/sram_fault_pkg.sv", "build/compact_eco3/src/tb/models/sram_behaviour.sv", "build/compact_eco3/src/tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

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
