tests/unit/drain_window/drain_window_tb.sv
rtl/clk_gate.sv
rtl/err_bank.sv
rtl/regs.sv
tests/unit/eq/sg13g2_slgcp_1.sv
