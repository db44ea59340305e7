rtl/clk_gate.sv
rtl/slot_wr.sv
tests/unit/eq/sg13g2_slgcp_1.sv
tests/unit/slot_wr/slot_wr_tb.sv
