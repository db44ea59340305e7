include = "signoff/weser_rx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/weser_rx.v"
def = "build/flow/5_place.def"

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
model = ["tb/models/sram_fault_pkg.sv", "tb/models/sram_behaviour.sv", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/sram_behaviour.sv", "tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/sram_behaviour.sv", "tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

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

[power]
workload = "test=workload"
