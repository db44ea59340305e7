diff --git a/rtl/eq.sv b/rtl/eq.sv
index d4dffa7..e3b25c8 100644
--- a/rtl/eq.sv
+++ b/rtl/eq.sv
@@ -13,6 +13,7 @@ module eq #(
   input  logic [5:0]       corr_ue,
   input  logic [5:0]       burst_done,
   output logic             drain_active,
+  output logic             drain_running,
   output logic [5:0]       taps_valid,
 
   // slot buffers
@@ -112,6 +113,7 @@ module eq #(
     .corr_ue          (corr_ue),
     .last_burst_done  (burst_done[5]),
     .drain_active     (drain_active),
+    .drain_running    (drain_running),
     .taps_valid       (taps_valid),
     .wr_soon          (wr_soon),
     .demap_ready      (demap_ready),
diff --git a/rtl/eq_sequencer.sv b/rtl/eq_sequencer.sv
index 30f302a..6de01aa 100644
--- a/rtl/eq_sequencer.sv
+++ b/rtl/eq_sequencer.sv
@@ -14,6 +14,7 @@ module eq_sequencer #(
   input  logic [5:0]  corr_ue,
   input  logic        last_burst_done,
   output logic        drain_active,
+  output logic        drain_running,
   output logic [5:0]  taps_valid,
 
   // stalls
@@ -367,6 +368,10 @@ module eq_sequencer #(
 
   assign drain_active = (state_q != IDLE);
 
+  // drain_active can stay high through carrier 5's writeback after the last beat is taken,
+  // while drain_running falls at the edge after that beat's frame end
+  assign drain_running = drain_active & ~last_done_q;
+
   // taps written back
   always_ff @(posedge control_clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/rtl/err_bank.sv b/rtl/err_bank.sv
index b3108d5..887d47f 100644
--- a/rtl/err_bank.sv
+++ b/rtl/err_bank.sv
@@ -439,7 +439,7 @@ module err_bank (
   always_comb begin
     read_data = '0;
     if (addr[11:3] == 9'h020) begin
-      read_data = addr[2] ? 32'h0000_0000 : 32'h5752_0003;
+      read_data = addr[2] ? 32'h0000_0000 : 32'h5752_0004;
     end else if (addr[11:2] == 10'h042) begin
       read_data = 32'h0000_0104;
     end else if (addr[11:2] == 10'h044) begin
diff --git a/rtl/regs.sv b/rtl/regs.sv
index d9d2383..e8817fd 100644
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -14,6 +14,7 @@ module regs #(
   output logic            core_done,
 
   input  logic            drain_active,
+  input  logic            drain_running,
   input  logic            corr_active,
   input  logic [5:0]      taps_valid,
   input  logic [5:0]      timing_valid,
@@ -63,6 +64,9 @@ module regs #(
   logic        bank_irq;
   logic        drain_long;
   logic        drain_missed;
+  logic        drain_open;
+  logic        count_restart;
+  logic        restart_deferred;
 
   // every access completes in its own cycle
   assign core_done = core_access;
@@ -110,16 +114,32 @@ module regs #(
   // slot drain
   // frame_end comes one cycle after the last beat is accepted, so the count restarts at zero
   // in the cycle after the s_axis_tlast handshake
+  // a handshake that meets a running drain restarts the count only at that drain's frame_end,
+  // one cycle after its last beat, so this restart loads 1 (release 1.5)
+  assign drain_open = drain_running & ~frame_end;
+  assign count_restart = (tlast_seen & ~drain_open) | (frame_end & restart_deferred);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      restart_deferred <= 1'b0;
+    end else begin
+      restart_deferred <= (tlast_seen & drain_open) | (restart_deferred & ~frame_end);
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       drain_count <= '0;
-    end else if (tlast_seen) begin
-      drain_count <= 32'd0;
+    end else if (count_restart) begin
+      drain_count <= {31'd0, ~tlast_seen};
     end else if (drain_count != 32'hffff_ffff) begin
       drain_count <= drain_count + 32'd1;
     end
   end
 
+  restart_deferred_within_drain: assert property (@(posedge clk) disable iff (!rst_n)
+    restart_deferred |-> drain_running);
+
   logic drain_max_clk;
 
   clk_gate u_drain_max_gate (
@@ -146,7 +166,7 @@ module regs #(
     if (!rst_n) begin
       drain_long <= 1'b0;
     end else begin
-      drain_long <= ~tlast_seen & (drain_long | (drain_count[10:0] == 11'd2000));
+      drain_long <= ~count_restart & (drain_long | (drain_count[10:0] == 11'd2000));
     end
   end
 
@@ -234,7 +254,7 @@ module regs #(
   // read mux
   always_comb begin
     case (core_addr[11:2])
-      ADDR_ID:        read_value = 32'h5752_0003;
+      ADDR_ID:        read_value = 32'h5752_0004;
       ADDR_CONFIG:    read_value = {24'd0, 4'd4, 1'b0, 3'(FF_TAPS)};
       ADDR_STATUS:    read_value = {10'd0, timing_valid, 2'd0, taps_valid, 5'd0, drain_missed, corr_active, drain_active};
       ADDR_FRAMES:    read_value = frames;
diff --git a/rtl/weser_rx.sv b/rtl/weser_rx.sv
index 785a707..76263f3 100644
--- a/rtl/weser_rx.sv
+++ b/rtl/weser_rx.sv
@@ -145,6 +145,7 @@ module weser_rx #(
   logic [5:0]  burst_done;
   logic        corr_idle;
   logic        drain_active;
+  logic        drain_running;
   logic [5:0]  wr_en;
   logic [8:0]  wr_addr;
   logic [63:0] wr_data;
@@ -316,6 +317,7 @@ module weser_rx #(
     .corr_ue        (corr_ue),
     .burst_done     (burst_done),
     .drain_active   (drain_active),
+    .drain_running  (drain_running),
     .taps_valid     (taps_valid),
     .wr_en          (wr_en),
     .wr_soon        (wr_soon),
@@ -407,6 +409,7 @@ module weser_rx #(
     .core_rdata      (core_rdata),
     .core_done       (core_done),
     .drain_active    (drain_active),
+    .drain_running   (drain_running),
     .corr_active     (corr_active),
     .taps_valid      (taps_valid),
     .timing_valid    (timing_valid),
