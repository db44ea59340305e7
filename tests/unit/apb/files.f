tests/unit/apb/apb_tb.sv
rtl/sync2.sv
rtl/rst_sync.sv
rtl/apb_bridge.sv
