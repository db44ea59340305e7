rtl/clk_gate.sv
rtl/sram_512x64.sv
rtl/slot_wr.sv
rtl/slot_port.sv
tests/unit/slot_port/RM_IHPSG13_1P_512x64_c2_bm_bist.sv
tests/unit/eq/sg13g2_slgcp_1.sv
tests/unit/slot_port/slot_port_tb.sv
