tests/unit/demap/demap_tb.sv
tests/unit/eq/sg13g2_slgcp_1.sv
rtl/clk_gate.sv
rtl/demap.sv
