tests/unit/apb/apb_tb.sv
rtl/sync2.sv
rtl/rst_sync.sv
rtl/clk_gate.sv
rtl/apb_bridge.sv
tests/unit/eq/sg13g2_slgcp_1.sv
