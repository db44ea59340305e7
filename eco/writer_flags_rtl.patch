diff --git a/rtl/err_bank.sv b/rtl/err_bank.sv
index 887d47f..24fc6a3 100644
--- a/rtl/err_bank.sv
+++ b/rtl/err_bank.sv
@@ -439,7 +439,7 @@ module err_bank (
   always_comb begin
     read_data = '0;
     if (addr[11:3] == 9'h020) begin
-      read_data = addr[2] ? 32'h0000_0000 : 32'h5752_0004;
+      read_data = addr[2] ? 32'h0000_0000 : 32'h5752_0005;
     end else if (addr[11:2] == 10'h042) begin
       read_data = 32'h0000_0104;
     end else if (addr[11:2] == 10'h044) begin
diff --git a/rtl/regs.sv b/rtl/regs.sv
index e8817fd..edf5446 100644
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -254,7 +254,7 @@ module regs #(
   // read mux
   always_comb begin
     case (core_addr[11:2])
-      ADDR_ID:        read_value = 32'h5752_0004;
+      ADDR_ID:        read_value = 32'h5752_0005;
       ADDR_CONFIG:    read_value = {24'd0, 4'd4, 1'b0, 3'(FF_TAPS)};
       ADDR_STATUS:    read_value = {10'd0, timing_valid, 2'd0, taps_valid, 5'd0, drain_missed, corr_active, drain_active};
       ADDR_FRAMES:    read_value = frames;
diff --git a/rtl/slot_wr.sv b/rtl/slot_wr.sv
index 3d0dcb2..5428b43 100644
--- a/rtl/slot_wr.sv
+++ b/rtl/slot_wr.sv
@@ -12,7 +12,7 @@ module slot_wr (
   input  logic [9:0]  sample_y_i,
   input  logic [9:0]  sample_y_q,
 
-  input  logic [5:0]  burst_done,
+  input  logic [5:0]  burst_formed,
   input  logic        corr_idle,
   input  logic        drain_active,
 
@@ -113,7 +113,9 @@ module slot_wr (
       wr_soon <= beat_write ? 6'(1 << buffer) : 6'd0;
       wr_en <= wr_soon;
       if (beat_write) begin
-        pend_window <= symbol == WINDOW_SYMBOL;
+        // a beat whose tlast ends its stream's frame clears the stream's mark in its own cycle,
+        // so its write of word 137 sets none
+        pend_window <= (symbol == WINDOW_SYMBOL) & ~sample_last;
         pend_branch <= sample_stream[0];
         wr_ev_carrier <= carrier;
       end
@@ -281,6 +283,8 @@ module slot_wr (
   end
 
   // pending bursts and overrun
+  // A burst is pending from the drain's start until the engine forms its last beat, whose erased
+  // flag is then fixed; overrun_erase then passes to the carrier's next burst.
   logic [5:0] pending;
   logic [7:0] pending_open;
   logic       overrun;
@@ -293,14 +297,14 @@ module slot_wr (
     else if (start_now)
       pending <= 6'b111111;
     else
-      pending <= pending & ~burst_done;
+      pending <= pending & ~burst_formed;
   end
 
   // carriers 6 and 7 have no burst pending
-  assign pending_open = {2'b00, pending & ~burst_done};
+  assign pending_open = {2'b00, pending & ~burst_formed};
   assign overrun = stream_ok ? pending_open[carrier] | delivered[sample_stream] : 1'b0;
   assign overrun_set = (beat_write & overrun) ? 6'(1 << carrier) : 6'd0;
-  assign overrun_kept = overrun_erase & ~burst_done;
+  assign overrun_kept = overrun_erase & ~burst_formed;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/rtl/weser_rx.sv b/rtl/weser_rx.sv
index 76263f3..77ac993 100644
--- a/rtl/weser_rx.sv
+++ b/rtl/weser_rx.sv
@@ -143,6 +143,7 @@ module weser_rx #(
 
   // slot writer
   logic [5:0]  burst_done;
+  logic [5:0]  burst_formed;
   logic        corr_idle;
   logic        drain_active;
   logic        drain_running;
@@ -169,7 +170,7 @@ module weser_rx #(
     .sample_has_y  (sample_has_y),
     .sample_y_i    (sample_y_i),
     .sample_y_q    (sample_y_q),
-    .burst_done    (burst_done),
+    .burst_formed  (burst_formed),
     .corr_idle     (corr_idle),
     .drain_active  (drain_active),
     .wr_en         (wr_en),
@@ -390,9 +391,12 @@ module weser_rx #(
   );
 
   // end of each carrier's drain
+  // and the cycle in which the engine hands each carrier's last beat, with its erased flag, to the
+  // demapper
   always_comb begin
     for (int carrier = 0; carrier < 6; carrier++) begin
       burst_done[carrier] = last_accepted & (last_accepted_carrier == 3'(carrier));
+      burst_formed[carrier] = y_valid & beat_last & (beat_carrier == 3'(carrier));
     end
   end
 
