tests/scan/scan_shift_tb.sv
