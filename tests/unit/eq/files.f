tests/unit/eq/eq_tb.sv
tests/unit/eq/sg13g2_slgcp_1.sv
rtl/clk_gate.sv
rtl/eq.sv
rtl/eq_sequencer.sv
rtl/eq_derotator.sv
rtl/eq_ring.sv
rtl/demap.sv
