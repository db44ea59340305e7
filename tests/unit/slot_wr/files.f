rtl/slot_wr.sv
tests/unit/slot_wr/slot_wr_tb.sv
