tests/xcheck/reset_x_tb.sv
