rtl/sram_256x48.sv
rtl/clk_gate.sv
rtl/mf.sv
tests/unit/eq/sg13g2_slgcp_1.sv
tests/unit/mf/RM_IHPSG13_1P_256x48_c2_bm_bist.sv
tests/unit/mf/mf_tb.sv
