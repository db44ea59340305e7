diff --git a/tests/unit/drain_window/drain_window_tb.sv b/tests/unit/drain_window/drain_window_tb.sv
index 89880d9..6a01059 100644
--- a/tests/unit/drain_window/drain_window_tb.sv
+++ b/tests/unit/drain_window/drain_window_tb.sv
@@ -10,7 +10,7 @@ module drain_window_tb;
   localparam logic [11:0] ERASED_LAST    = 12'h01C;
   localparam logic [11:0] VENDOR_ID      = 12'h100;
   localparam logic [11:0] VENDOR_ID_HIGH = 12'h104;
-  localparam logic [31:0] ID_VALUE       = 32'h5752_0004;
+  localparam logic [31:0] ID_VALUE       = 32'h5752_0005;
   localparam longint      WINDOW         = 2000;
 
   logic            clk   = 1'b0;
diff --git a/tests/unit/slot_port/slot_port_tb.sv b/tests/unit/slot_port/slot_port_tb.sv
index 1c620c8..165694f 100644
--- a/tests/unit/slot_port/slot_port_tb.sv
+++ b/tests/unit/slot_port/slot_port_tb.sv
@@ -42,7 +42,7 @@ module slot_port_tb;
     .sample_has_y  (1'b1),
     .sample_y_i    (sample_y_i),
     .sample_y_q    (sample_y_q),
-    .burst_done    (6'd0),
+    .burst_formed  (6'd0),
     .corr_idle     (1'b1),
     .drain_active  (1'b0),
     .wr_en         (writer_wr_en),
@@ -373,9 +373,9 @@ module slot_port_tb;
     $display("slot_port_tb: %0d words, %0d round-trip events, %0d stall-run events",
              count, checked_events, seen_events);
     if (errors == 0)
-      $display("1 passed, 0 failed");
+      $display("slot_port_tb: 1 passed, 0 failed");
     else
-      $display("0 passed, 1 failed");
+      $display("slot_port_tb: 0 passed, 1 failed");
     $finish;
   end
 
diff --git a/tests/unit/slot_wr/gen_vectors.py b/tests/unit/slot_wr/gen_vectors.py
index aa855ab..61d4060 100644
--- a/tests/unit/slot_wr/gen_vectors.py
+++ b/tests/unit/slot_wr/gen_vectors.py
@@ -3,8 +3,11 @@
 
 The filter's result beats are built from sample streams with the filter's count and sync
 rules, and only the beats near the writer's decisions are kept. The writer's outputs are predicted cycle by cycle from the rules of the specification
-(sections Slot buffers and Framing and the drain trigger), and the framing result of every
-drain is checked against the model's own stream flags before it is written out.
+(sections Slot buffers, Framing and the drain trigger, and Training correlator), and the
+framing result of every drain is checked against the model's own stream flags before it is
+written out. The engine is played by burst_formed pulses, one per carrier and drain in the
+cycle in which it hands the carrier's last beat to the demapper. The cycle after that beat's
+handshake, where the burst's drain ends, is noted in a comment line.
 """
 
 import random
@@ -75,7 +78,7 @@ class Writer:
         return dict(write=self.write, soon=self.wr_soon, start=self.drain_start,
                     framing=self.framing, window=window, erase=erase, event=self.event)
 
-    def clock(self, beat, corr_idle, drain_active, burst_done):
+    def clock(self, beat, corr_idle, drain_active, burst_formed):
         """Advance one clock; returns whether the drain starts at this edge."""
         write = beat is not None and beat["has_y"] and beat["index"] & 1
         trigger = (all(self.delivered) or self.long == LONG_TIMEOUT
@@ -96,23 +99,25 @@ class Writer:
             buffer = 2 * (carrier >> 1) + (stream & 1)
             symbol = (beat["index"] >> 1) - 4
             data = pack_word(self.even[stream], beat["y"])
-            next_pend = (stream, 256 * (carrier & 1) + symbol, data, symbol == 137)
+            # a tlast on the beat that writes word 137 leaves the stream's mark clear
+            next_pend = (stream, 256 * (carrier & 1) + symbol, data,
+                         symbol == 137 and not beat["last"])
             next_soon = 1 << buffer
         if beat is not None and beat["has_y"] and not beat["index"] & 1:
             self.even[beat["stream"]] = beat["y"]
 
         # overrun
-        kept = [self.erase[c] and not burst_done[c] for c in range(6)]
+        kept = [self.erase[c] and not burst_formed[c] for c in range(6)]
         next_erase = list(kept)
         next_event = None
         if write:
             stream = beat["stream"]
             carrier = stream >> 1
-            if (self.pending[carrier] and not burst_done[carrier]) or self.delivered[stream]:
+            if (self.pending[carrier] and not burst_formed[carrier]) or self.delivered[stream]:
                 next_erase[carrier] = True
                 if not kept[carrier]:
                     next_event = carrier
-        next_pending = [1] * 6 if start else [p and not d for p, d in zip(self.pending, burst_done)]
+        next_pending = [1] * 6 if start else [p and not f for p, f in zip(self.pending, burst_formed)]
 
         # windows
         next_window = list(self.window)
@@ -165,7 +170,7 @@ class Script:
         self.lines = []
         self.corr_idle = 1
         self.drain_active = 0
-        self.burst_done = [0] * 6
+        self.formed_plan = {}
         self.done_plan = {}
         self.drains = []
         self.taken = 0
@@ -173,16 +178,19 @@ class Script:
 
     def step(self, beat=None):
         """One clock with an optional beat; the outputs of the next cycle are checked."""
-        burst_done = [0] * 6
-        for carrier in self.done_plan.pop(self.cycle, []):
-            burst_done[carrier] = 1
-        if any(burst_done):
-            self.lines.append(f"{self.cycle} D {sum(b << c for c, b in enumerate(burst_done)):x}")
+        burst_formed = [0] * 6
+        for carrier in self.formed_plan.pop(self.cycle, []):
+            burst_formed[carrier] = 1
+        if any(burst_formed):
+            self.lines.append(f"{self.cycle} F {sum(f << c for c, f in enumerate(burst_formed)):x}")
+        done = sum(1 << carrier for carrier in self.done_plan.pop(self.cycle, []))
+        if done:
+            self.lines.append(f"// {self.cycle} drain ends for carriers {done:02x}")
         if beat is not None:
             self.lines.append(f"{self.cycle} B {beat['stream']:x} {beat['index']:x} "
                               f"{beat['last']} {beat['synced']} {beat['has_y']} "
                               f"{beat['y'][0] & 0x3FF:x} {beat['y'][1] & 0x3FF:x}")
-        if self.writer.clock(beat, self.corr_idle, self.drain_active, burst_done):
+        if self.writer.clock(beat, self.corr_idle, self.drain_active, burst_formed):
             self.drain()
         self.cycle += 1
         outputs = self.writer.outputs()
@@ -261,23 +269,141 @@ class Script:
             self.step()
         raise SystemExit(f"cycle {self.cycle}: no drain")
 
-    def run_drain(self, done_after=30, spacing=20, late=()):
+    def note(self, text):
+        self.lines.append(f"// {self.cycle} {text}")
+
+    def form(self, carrier, cycle, taken=2):
+        """The carrier's last beat is formed in cycle and its drain ends taken cycles later."""
+        assert cycle >= self.cycle and taken >= 2
+        self.formed_plan.setdefault(cycle, []).append(carrier)
+        self.done_plan.setdefault(cycle + taken, []).append(carrier)
+
+    def run_drain(self, formed_after=30, spacing=20, late=()):
         """Play the engine: drain_active from the cycle after drain_start until carrier 5."""
         self.idle(1)
         self.control(drain_active=1)
         for carrier in range(6):
             if carrier not in late:
-                self.done_plan.setdefault(self.cycle + done_after + spacing * carrier,
-                                          []).append(carrier)
+                self.form(carrier, self.cycle + formed_after + spacing * carrier)
         if not late:
-            self.idle(done_after + spacing * 6)
+            self.idle(formed_after + spacing * 6)
             self.control(drain_active=0)
 
+    def write_near(self, stream, carrier, offset, taken=2):
+        """The stream's next sample, a buffer write, offset cycles after burst_formed[carrier];
+        returns the cycle of burst_formed."""
+        count = self.filter.count[stream]
+        assert self.filter.synced[stream] and count & 1 and 16 <= count <= 509
+        formed = self.cycle - offset if offset < 0 else self.cycle
+        self.form(carrier, formed, taken)
+        self.idle(max(offset, 0))
+        self.sample(stream)
+        return formed
+
 
 def frame_flags(length, last=True):
     return [False] * (length - 1) + [last]
 
 
+def word_137_mark(script):
+    """Frames whose tlast falls on the beat that writes word 137, or next to it."""
+    script.note("frames ending on sample 283: carrier 0 on both streams, carrier 2 on its first "
+                "and carrier 4 on its second; carrier 1 ends on 282 and carrier 3 on 284")
+    lengths = [510] * 12
+    for stream in (0, 1, 4, 9):
+        lengths[stream] = 284
+    lengths[2] = lengths[3] = 283
+    lengths[6] = lengths[7] = 285
+    script.frame(lengths)
+    script.wait_drain()
+    script.run_drain()
+    script.note("the next frame: carrier 2's second stream ends on sample 283, and word 137 makes "
+                "every other carrier ready")
+    lengths = [510] * 12
+    lengths[5] = 284
+    script.frame(lengths)
+    script.wait_drain()
+    script.run_drain()
+
+    script.note("carrier 1 misses its tlast and closes the late frame on sample 283")
+    plan = {stream: frame_flags(510) for stream in range(12)}
+    plan[2] = plan[3] = [False] * 150
+    script.send(plan)
+    script.wait_drain()
+    script.run_drain()
+    script.send({2: frame_flags(134), 3: frame_flags(134)})
+    script.note("a clean frame after the late one")
+    script.frame()
+    script.wait_drain()
+    script.run_drain()
+
+    script.note("core reset with every carrier ready, then first tlasts on the 284th sample")
+    script.send({stream: frame_flags(300, last=False) for stream in range(12)})
+    script.reset()
+    script.send({stream: frame_flags(284) for stream in range(12)})
+    script.frame()
+    script.wait_drain()
+    script.run_drain()
+
+
+def overrun_window(script):
+    """Writes of the next frame around each carrier's burst_formed while a drain runs."""
+    script.frame()
+    script.wait_drain()
+    script.idle(1)
+    script.control(drain_active=1)
+
+    script.note("carrier 0: write in the cycle before burst_formed, then one after it")
+    script.send({0: [False] * 17})
+    script.write_near(0, 0, -1)
+    script.send({1: [False] * 18})
+
+    script.note("carrier 1: write in the burst_formed cycle")
+    script.send({2: [False] * 17})
+    script.write_near(2, 1, 0)
+    script.send({3: [False] * 18})
+
+    script.note("carrier 2: write in the cycle after burst_formed, whose beat is taken late; "
+                "stream 5 delivers a short frame and writes the next one before that")
+    script.send({4: [False] * 17})
+    formed = script.write_near(4, 2, 1, taken=160)
+    script.send({5: frame_flags(20) + [False] * 17})
+    write = script.cycle
+    script.send({5: [False]})
+    assert formed < write < formed + 160
+
+    # the engine forms carrier 3's last beat only after carrier 2's has left the demapper
+    script.note("carrier 3: stream 6 overruns the pending burst, delivers a short frame and "
+                "writes the next one in the burst_formed cycle")
+    script.idle(formed + 160 - script.cycle)
+    script.send({6: frame_flags(20) + [False] * 17})
+    script.write_near(6, 3, 0)
+    script.send({7: [False] * 18})
+
+    script.note("carriers 4 and 5: stream 8 overruns carrier 4, stream 10 writes carrier 5 in "
+                "burst_formed[4]'s cycle, stream 11 in the cycle before burst_formed[5]")
+    script.send({8: [False] * 18})
+    script.send({10: [False] * 17})
+    script.write_near(10, 4, 0)
+    script.send({11: [False] * 17})
+    script.write_near(11, 5, -1)
+    script.send({9: [False] * 18})
+    script.idle(20)
+    script.control(drain_active=0)
+
+    script.note("the next drain takes the erasures of carriers 2 and 3")
+    script.send({stream: frame_flags(510 - script.filter.count[stream])
+                 for stream in range(12) if stream not in (5, 6)})
+    script.wait_drain()
+    script.run_drain()
+    plan = {stream: frame_flags(510) for stream in range(12)}
+    for stream in (5, 6):
+        plan[stream] = frame_flags(510 - script.filter.count[stream])
+    script.send(plan)
+    script.wait_drain()
+    script.run_drain()
+
+
 def main():
     script = Script(3)
 
@@ -339,7 +465,7 @@ def main():
     script.run_drain(late=(3, 4, 5))
     script.send({stream: frame_flags(40, last=False) for stream in range(12)})
     for carrier, delay in ((3, 10), (4, 200), (5, 400)):
-        script.done_plan.setdefault(script.cycle + delay, []).append(carrier)
+        script.form(carrier, script.cycle + delay)
     script.idle(420)
     script.control(drain_active=0)
     script.send({stream: frame_flags(470) for stream in range(12)})
@@ -360,6 +486,9 @@ def main():
     script.send(plan)
     script.wait_drain()
     script.run_drain()
+
+    word_137_mark(script)
+    overrun_window(script)
     script.idle(50)
 
     lines = [NOTE] + script.lines + [f"{script.cycle} END"]
diff --git a/tests/unit/slot_wr/slot_wr_tb.sv b/tests/unit/slot_wr/slot_wr_tb.sv
index e0256ae..05eb226 100644
--- a/tests/unit/slot_wr/slot_wr_tb.sv
+++ b/tests/unit/slot_wr/slot_wr_tb.sv
@@ -19,7 +19,7 @@ module slot_wr_tb;
   logic        sample_has_y = 1'b0;
   logic [9:0]  sample_y_i = 10'd0;
   logic [9:0]  sample_y_q = 10'd0;
-  logic [5:0]  burst_done = 6'd0;
+  logic [5:0]  burst_formed = 6'd0;
   logic        corr_idle = 1'b1;
   logic        drain_active = 1'b0;
   logic [5:0]  wr_en;
@@ -45,7 +45,7 @@ module slot_wr_tb;
     .sample_has_y  (sample_has_y),
     .sample_y_i    (sample_y_i),
     .sample_y_q    (sample_y_q),
-    .burst_done    (burst_done),
+    .burst_formed  (burst_formed),
     .corr_idle     (corr_idle),
     .drain_active  (drain_active),
     .wr_en         (wr_en),
@@ -61,6 +61,7 @@ module slot_wr_tb;
   );
 
   int errors = 0;
+  int passed = 0;
   int writes = 0;
   int drains = 0;
   int expected_drains = 0;
@@ -72,6 +73,13 @@ module slot_wr_tb;
       $error("%s", text);
   endtask
 
+  task automatic check(logic [127:0] value, logic [127:0] want, string text);
+    if (value !== want)
+      fail(text);
+    else
+      passed++;
+  endtask
+
   initial begin
     int          file;
     string       line;
@@ -87,7 +95,7 @@ module slot_wr_tb;
     bit          expect_start;
     logic [5:0]  expect_framing;
     bit          expect_event;
-    int          expect_carrier;
+    logic [2:0]  expect_carrier;
     logic [5:0]  expect_window;
     logic [5:0]  expect_erase;
     logic [5:0]  soon_before;
@@ -115,7 +123,7 @@ module slot_wr_tb;
       expect_start = 1'b0;
       expect_event = 1'b0;
       sample_valid = 1'b0;
-      burst_done = 6'd0;
+      burst_formed = 6'd0;
       if (release_reset) begin
         rst_n = 1'b1;
         release_reset = 1'b0;
@@ -148,9 +156,9 @@ module slot_wr_tb;
             sample_y_i = 10'(f);
             sample_y_q = 10'(g);
           end
-          "D": begin
+          "F": begin
             void'($sscanf(line, "%d %s %h", line_cycle, kind, a));
-            burst_done = 6'(a);
+            burst_formed = 6'(a);
           end
           "C": begin
             void'($sscanf(line, "%d %s %d %d", line_cycle, kind, a, b));
@@ -175,7 +183,7 @@ module slot_wr_tb;
           "O": begin
             void'($sscanf(line, "%d %s %h", line_cycle, kind, a));
             expect_event = 1'b1;
-            expect_carrier = a;
+            expect_carrier = 3'(a);
           end
           "L": begin
             void'($sscanf(line, "%d %s %h %h", line_cycle, kind, a, b));
@@ -192,38 +200,36 @@ module slot_wr_tb;
       end
 
       // outputs of this cycle, before the inputs take effect
+      // a four-state compare, so that an unknown output never passes
       if (rst_n) begin
-        if (wr_en != expect_wr_en)
-          fail($sformatf("cycle %0d: wr_en %b, expected %b", cycle, wr_en, expect_wr_en));
-        else if (expect_wr_en != 6'd0) begin
+        check(wr_en, expect_wr_en, $sformatf("cycle %0d: wr_en %b, expected %b", cycle, wr_en,
+                                             expect_wr_en));
+        if (wr_en === expect_wr_en && expect_wr_en != 6'd0) begin
           writes++;
-          if (soon_before != expect_wr_en)
-            fail($sformatf("cycle %0d: wr_soon was %b", cycle, soon_before));
-          if (wr_addr != expect_addr || wr_data != expect_word)
-            fail($sformatf("cycle %0d: write %h at %h, expected %h at %h", cycle, wr_data,
-                           wr_addr, expect_word, expect_addr));
+          check(soon_before, expect_wr_en, $sformatf("cycle %0d: wr_soon was %b", cycle,
+                                                     soon_before));
+          check({wr_addr, wr_data}, {expect_addr, expect_word},
+                $sformatf("cycle %0d: write %h at %h, expected %h at %h", cycle, wr_data, wr_addr,
+                          expect_word, expect_addr));
         end
-        if (drain_start != expect_start)
-          fail($sformatf("cycle %0d: drain_start %b", cycle, drain_start));
-        else if (expect_start) begin
+        check(drain_start, expect_start, $sformatf("cycle %0d: drain_start %b", cycle,
+                                                   drain_start));
+        if (drain_start === 1'b1 && expect_start) begin
           drains++;
-          if (framing_error != expect_framing)
-            fail($sformatf("cycle %0d: framing_error %b, expected %b", cycle, framing_error,
-                           expect_framing));
+          check(framing_error, expect_framing, $sformatf("cycle %0d: framing_error %b, expected %b",
+                                                         cycle, framing_error, expect_framing));
         end
-        if (wr_ev_valid != expect_event)
-          fail($sformatf("cycle %0d: wr_ev_valid %b", cycle, wr_ev_valid));
-        else if (expect_event) begin
+        check(wr_ev_valid, expect_event, $sformatf("cycle %0d: wr_ev_valid %b", cycle,
+                                                   wr_ev_valid));
+        if (wr_ev_valid === 1'b1 && expect_event) begin
           events++;
-          if (wr_ev_carrier != 3'(expect_carrier))
-            fail($sformatf("cycle %0d: overrun carrier %0d", cycle, wr_ev_carrier));
+          check(wr_ev_carrier, expect_carrier, $sformatf("cycle %0d: overrun carrier %0d", cycle,
+                                                         wr_ev_carrier));
         end
-        if (window_ready != expect_window)
-          fail($sformatf("cycle %0d: window_ready %b, expected %b", cycle, window_ready,
-                         expect_window));
-        if (overrun_erase != expect_erase)
-          fail($sformatf("cycle %0d: overrun_erase %b, expected %b", cycle, overrun_erase,
-                         expect_erase));
+        check(window_ready, expect_window, $sformatf("cycle %0d: window_ready %b, expected %b",
+                                                     cycle, window_ready, expect_window));
+        check(overrun_erase, expect_erase, $sformatf("cycle %0d: overrun_erase %b, expected %b",
+                                                     cycle, overrun_erase, expect_erase));
       end
       soon_before = wr_soon;
       @(negedge clk);
@@ -232,10 +238,9 @@ module slot_wr_tb;
     $fclose(file);
     $display("slot_wr_tb: %0d cycles, %0d writes, %0d drains, %0d overrun events", cycle, writes,
              drains, events);
-    if (errors == 0 && drains == expected_drains && drains > 0)
-      $display("1 passed, 0 failed");
-    else
-      $display("0 passed, 1 failed");
+    if (drains != expected_drains || drains == 0)
+      fail($sformatf("%0d drains, expected %0d", drains, expected_drains));
+    $display("slot_wr_tb: %0d passed, %0d failed", passed, errors);
     $finish;
   end
 
