tests/unit/err_bank/err_bank_tb.sv
rtl/err_bank.sv
rtl/regs.sv
