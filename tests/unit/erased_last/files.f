tests/unit/erased_last/erased_last_tb.sv
rtl/clk_gate.sv
rtl/err_bank.sv
rtl/regs.sv
tests/unit/eq/sg13g2_slgcp_1.sv
