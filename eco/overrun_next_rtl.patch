diff --git a/rtl/err_bank.sv b/rtl/err_bank.sv
--- a/rtl/err_bank.sv
+++ b/rtl/err_bank.sv
@@ -439,7 +439,7 @@
   always_comb begin
     read_data = '0;
     if (addr[11:3] == 9'h020) begin
-      read_data = addr[2] ? 32'h0000_0000 : 32'h5752_0005;
+      read_data = addr[2] ? 32'h0000_0000 : 32'h5752_0006;
     end else if (addr[11:2] == 10'h042) begin
       read_data = 32'h0000_0104;
     end else if (addr[11:2] == 10'h044) begin
diff --git a/rtl/regs.sv b/rtl/regs.sv
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -254,7 +254,7 @@
   // read mux
   always_comb begin
     case (core_addr[11:2])
-      ADDR_ID:        read_value = 32'h5752_0005;
+      ADDR_ID:        read_value = 32'h5752_0006;
       ADDR_CONFIG:    read_value = {24'd0, 4'd4, 1'b0, 3'(FF_TAPS)};
       ADDR_STATUS:    read_value = {10'd0, timing_valid, 2'd0, taps_valid, 5'd0, drain_missed, corr_active, drain_active};
       ADDR_FRAMES:    read_value = frames;
diff --git a/rtl/slot_wr.sv b/rtl/slot_wr.sv
--- a/rtl/slot_wr.sv
+++ b/rtl/slot_wr.sv
@@ -284,12 +284,18 @@
 
   // pending bursts and overrun
   // A burst is pending from the drain's start until the engine forms its last beat, whose erased
-  // flag is then fixed; overrun_erase then passes to the carrier's next burst.
+  // flag is then fixed; overrun_erase then passes to the carrier's next burst. A write by a
+  // delivered stream while the burst is pending erases it and sets overrun_next, which passes
+  // to overrun_erase when the pending burst's last beat is formed.
   logic [5:0] pending;
   logic [7:0] pending_open;
+  logic [7:0] pending_any;
   logic       overrun;
+  logic       overrun_both;
   logic [5:0] overrun_set;
-  logic [5:0] overrun_kept;
+  logic [5:0] overrun_keep;
+  logic [5:0] overrun_next;
+  logic [5:0] next_set;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n)
@@ -302,17 +308,28 @@
 
   // carriers 6 and 7 have no burst pending
   assign pending_open = {2'b00, pending & ~burst_formed};
+  assign pending_any = {2'b00, pending};
   assign overrun = stream_ok ? pending_open[carrier] | delivered[sample_stream] : 1'b0;
+  assign overrun_both = stream_ok ? pending_any[carrier] & delivered[sample_stream] : 1'b0;
   assign overrun_set = (beat_write & overrun) ? 6'(1 << carrier) : 6'd0;
-  assign overrun_kept = overrun_erase & ~burst_formed;
+  assign next_set = (beat_write & overrun_both) ? 6'(1 << carrier) : 6'd0;
+
+  // The flag that the carrier's burst after this cycle already has: overrun_next in the
+  // burst_formed cycle, else overrun_erase, and overrun_next on a write that sets it again. A
+  // write that newly sets overrun_next keeps nothing, so it logs a record even while the pending
+  // burst is erased already. overrun_next is only ever set together with overrun_erase, which
+  // is why the keep term may read overrun_next or overrun_erase outside the burst_formed cycle.
+  assign overrun_keep = (overrun_next | ~burst_formed) & ((next_set & overrun_next) | (~next_set & overrun_erase));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       overrun_erase <= 6'd0;
+      overrun_next <= 6'd0;
       wr_ev_valid <= 1'b0;
     end else begin
-      overrun_erase <= overrun_set | overrun_kept;
-      wr_ev_valid <= |(overrun_set & ~overrun_kept);
+      overrun_erase <= overrun_set | overrun_keep;
+      overrun_next <= (overrun_next | next_set) & pending;
+      wr_ev_valid <= |(overrun_set & ~overrun_keep);
     end
   end
 
