diff --git a/tests/unit/err_bank/err_bank_tb.sv b/tests/unit/err_bank/err_bank_tb.sv
index 03f5bcf..e8661e7 100644
--- a/tests/unit/err_bank/err_bank_tb.sv
+++ b/tests/unit/err_bank/err_bank_tb.sv
@@ -23,6 +23,8 @@ module err_bank_tb;
   logic            tlast_seen;
   logic            frame_end;
   logic            burst_erased;
+  logic [5:0]      carrier_done;
+  logic            carrier_erased;
   logic [5:0]      buf_ev_valid;
   logic [5:0][1:0] buf_ev_class;
   logic [5:0][8:0] buf_ev_addr;
@@ -37,6 +39,11 @@ module err_bank_tb;
 
   always #(CLK_HALF) clk = ~clk;
 
+  // carrier 5's done pulse is the drain's end, and its erased flag goes with burst_erased, as
+  // in the slice; the vectors end no burst of carriers 0 to 4
+  assign carrier_done   = {frame_end, 5'd0};
+  assign carrier_erased = burst_erased;
+
   regs #(.FF_TAPS(3)) u_regs (
     .clk              (clk),
     .rst_n            (rst_n),
@@ -56,6 +63,8 @@ module err_bank_tb;
     .tlast_seen       (tlast_seen),
     .frame_end        (frame_end),
     .burst_erased     (burst_erased),
+    .carrier_done     (carrier_done),
+    .carrier_erased   (carrier_erased),
     .buf_ev_valid     (buf_ev_valid),
     .buf_ev_class     (buf_ev_class),
     .buf_ev_addr      (buf_ev_addr),
diff --git a/tests/unit/err_bank/gen_vectors.py b/tests/unit/err_bank/gen_vectors.py
index 1c98a84..c9f74b1 100644
--- a/tests/unit/err_bank/gen_vectors.py
+++ b/tests/unit/err_bank/gen_vectors.py
@@ -36,6 +36,7 @@ class Bench:
         self.erased = 0
         self.drain_count = 0
         self.drain_max = 0
+        self.erased_last = 0
         self.status_in = 0
         self.stamps = [0] * RECORDS
         self.irq_before = 0
@@ -63,6 +64,8 @@ class Bench:
             return self.drain_max
         if word == 0x006:
             return s.lost
+        if word == 0x007:
+            return self.erased_last
         if word == 0x040:
             return ID_VALUE
         if word in (0x041, 0x043, 0x045):
@@ -194,6 +197,8 @@ class Bench:
             self.drain_max = self.drain_count
         elif clear_max:
             self.drain_max = 0
+        if fields["frame_end"]:
+            self.erased_last = ((s.frames & 0xFFFF) << 16) | (fields["burst_erased"] << 5)
         if fields["tlast_seen"]:
             self.drain_count = 0
         elif self.drain_count != 0xFFFFFFFF:
@@ -217,6 +222,7 @@ class Bench:
         self.erased = 0
         self.drain_count = 0
         self.drain_max = 0
+        self.erased_last = 0
         self.stamps = [0] * RECORDS
         self.irq_before = 0
 
@@ -239,7 +245,7 @@ class Bench:
             base = 0x140 + 64 * index
             for offset in range(0, 0x30, 4):
                 self.read_reg(base + offset)
-        for addr in (0x00C, 0x010, 0x014, 0x018):
+        for addr in (0x008, 0x00C, 0x010, 0x014, 0x018, 0x01C):
             self.read_reg(addr)
 
     def save(self, path):
@@ -293,6 +299,19 @@ def main():
     b.idle(37)
     b.step(frame_end=1, burst_erased=1)
     b.idle(2)
+    b.read_reg(0x01C)
+
+    # a drain past the window raises irq with no record, and a DRAIN_MAX write drops it
+    b.step(tlast_seen=1)
+    b.step(repeat=1996, check_irq=False)
+    b.idle(5)
+    b.step(frame_end=1)
+    b.read_reg(0x008)
+    b.read_reg(0x014)
+    b.read_reg(0x01C)
+    b.write_reg(0x014, 0x0, strb=0x1)
+    b.read_reg(0x008)
+    b.idle(2)
 
     # a corrected word, merged three more times
     b.step(buffers=[word_event(2, CE, 0x105, 0x1B, READER_CORRELATOR)])
