diff --git a/tests/unit/drain_window/drain_window_tb.sv b/tests/unit/drain_window/drain_window_tb.sv
--- a/tests/unit/drain_window/drain_window_tb.sv
+++ b/tests/unit/drain_window/drain_window_tb.sv
@@ -10,7 +10,7 @@
   localparam logic [11:0] ERASED_LAST    = 12'h01C;
   localparam logic [11:0] VENDOR_ID      = 12'h100;
   localparam logic [11:0] VENDOR_ID_HIGH = 12'h104;
-  localparam logic [31:0] ID_VALUE       = 32'h5752_0005;
+  localparam logic [31:0] ID_VALUE       = 32'h5752_0006;
   localparam longint      WINDOW         = 2000;
 
   logic            clk   = 1'b0;
diff --git a/tests/unit/slot_wr/gen_vectors.py b/tests/unit/slot_wr/gen_vectors.py
--- a/tests/unit/slot_wr/gen_vectors.py
+++ b/tests/unit/slot_wr/gen_vectors.py
@@ -70,6 +70,7 @@
         self.framing = 0
         self.pending = [0] * 6
         self.erase = [0] * 6
+        self.erase_next = [0] * 6
         self.event = None
 
     def outputs(self):
@@ -107,16 +108,32 @@
             self.even[beat["stream"]] = beat["y"]
 
         # overrun
-        kept = [self.erase[c] and not burst_formed[c] for c in range(6)]
-        next_erase = list(kept)
+        # overrun_erase holds the pending burst's flag, and from burst_formed on the next burst's
+        next_erase = list(self.erase)
+        next_erase_next = list(self.erase_next)
         next_event = None
+        for carrier in range(6):
+            if burst_formed[carrier]:
+                assert self.pending[carrier], f"burst_formed[{carrier}] without a pending burst"
+                next_erase[carrier] = self.erase_next[carrier]
+                next_erase_next[carrier] = 0
         if write:
             stream = beat["stream"]
             carrier = stream >> 1
-            if (self.pending[carrier] and not burst_formed[carrier]) or self.delivered[stream]:
-                next_erase[carrier] = True
-                if not kept[carrier]:
-                    next_event = carrier
+            pending = self.pending[carrier] and not burst_formed[carrier]
+            if self.pending[carrier]:
+                erased_next = self.erase_next[carrier]
+            else:
+                erased_next = self.erase[carrier]
+            erase_next = self.delivered[stream]
+            if pending:
+                next_erase[carrier] = 1
+                next_erase_next[carrier] |= erase_next
+            elif erase_next:
+                next_erase[carrier] = 1
+            # one event for a write that newly erases the pending burst, the next one or both
+            if (pending and not self.erase[carrier]) or (erase_next and not erased_next):
+                next_event = carrier
         next_pending = [1] * 6 if start else [p and not f for p, f in zip(self.pending, burst_formed)]
 
         # windows
@@ -149,6 +166,7 @@
         self.pend = next_pend
         self.wr_soon = next_soon
         self.erase = [int(bit) for bit in next_erase]
+        self.erase_next = [int(bit) for bit in next_erase_next]
         self.event = next_event
         self.pending = next_pending
         self.window = next_window
@@ -260,6 +278,10 @@
         lengths = lengths or [510] * 12
         self.send({stream: frame_flags(lengths[stream]) for stream in streams})
 
+    def finish(self, streams=range(12)):
+        """The rest of each stream's frame, up to its tlast on sample 509."""
+        self.send({stream: frame_flags(510 - self.filter.count[stream]) for stream in streams})
+
     def wait_drain(self, limit=40000):
         """Run until the next drain that no earlier call has taken."""
         for _ in range(limit):
@@ -404,6 +426,102 @@
     script.run_drain()
 
 
+def next_burst(script):
+    """Writes by streams that have delivered while their carrier's burst is pending."""
+    script.frame()
+    script.wait_drain()
+    script.idle(1)
+    script.control(drain_active=1)
+
+    script.note("carrier 0: frame k+1 overruns the pending burst, stream 0 delivers it and "
+                "writes frame k+2 while the burst is still pending and erased")
+    script.send({0: [False] * 283, 1: [False] * 283})
+    script.send({0: frame_flags(227)})
+    script.send({0: [False] * 20})
+
+    script.note("carrier 1: stream 2 delivers a frame too short to write, then its first write "
+                "erases the pending burst and the next one together")
+    script.send({2: frame_flags(17) + [False] * 18})
+    script.send({3: [False] * 20})
+
+    script.note("carrier 2: stream 4 erases both, then writes again in the burst_formed cycle")
+    script.send({4: frame_flags(17) + [False] * 19})
+    script.write_near(4, 2, 0)
+
+    script.note("carriers 3 and 5: stream 6 erases both, stream 10 overruns carrier 5, and "
+                "stream 8 delivers a frame too short to write")
+    script.send({6: frame_flags(17) + [False] * 18, 8: frame_flags(17) + [False] * 17,
+                 10: [False] * 18})
+
+    script.note("burst_formed for carriers 0, 1, 3 and 5 in one cycle, then writes after it: "
+                "stream 6 and stream 8 have delivered, stream 11 has not")
+    script.form(0, script.cycle)
+    script.form(1, script.cycle)
+    script.form(3, script.cycle)
+    script.form(5, script.cycle)
+    script.idle(4)
+    script.send({0: [False] * 2, 6: [False] * 2, 11: [False] * 18})
+    script.write_near(8, 4, 3)
+    script.send({8: [False] * 3})
+    script.idle(10)
+    script.control(drain_active=0)
+
+    script.note("drain k+1 starts while stream 0 is in frame k+2, whose writes find carrier 0 "
+                "erased")
+    script.finish(range(1, 12))
+    script.wait_drain()
+    script.idle(1)
+    script.control(drain_active=1)
+    script.send({0: [False] * 4})
+    for carrier in range(6):
+        script.form(carrier, script.cycle + 10 + 7 * carrier)
+    script.idle(60)
+    script.control(drain_active=0)
+    script.send({0: frame_flags(510 - script.filter.count[0]),
+                 **{stream: frame_flags(510) for stream in range(1, 12)}})
+    script.wait_drain()
+    script.run_drain()
+
+    script.note("core reset while carriers 2 and 5 keep an erasure for their next bursts")
+    script.frame()
+    script.wait_drain()
+    script.idle(1)
+    script.control(drain_active=1)
+    script.send({4: frame_flags(17) + [False] * 18, 11: frame_flags(17) + [False] * 18})
+    script.control(drain_active=0)
+    script.reset()
+    script.send({stream: frame_flags(5) for stream in range(12)})
+    script.frame()
+    script.wait_drain()
+    script.run_drain(formed_after=5, spacing=3)
+
+
+def overrun_random(script, rounds=24):
+    """Next-frame writes, short frames and burst_formed cycles at random during each drain."""
+    rng = random.Random(11)
+    for _ in range(rounds):
+        script.finish()
+        script.wait_drain()
+        script.idle(1)
+        script.control(drain_active=1)
+
+        plan = {}
+        for stream in rng.sample(range(12), rng.randrange(1, 13)):
+            flags = []
+            if rng.random() < 0.6:
+                flags += frame_flags(rng.randrange(1, 30))
+            flags += [False] * rng.randrange(10, 40)
+            plan[stream] = flags
+        span = 3 * sum(len(flags) for flags in plan.values())
+        start = script.cycle
+        formed = [start + rng.randrange(1, span + 20) for _ in range(6)]
+        for carrier in range(6):
+            script.form(carrier, formed[carrier])
+        script.send(plan)
+        script.idle(max(0, max(formed) + 3 - script.cycle))
+        script.control(drain_active=0)
+
+
 def main():
     script = Script(3)
 
@@ -489,6 +607,8 @@
 
     word_137_mark(script)
     overrun_window(script)
+    next_burst(script)
+    overrun_random(script)
     script.idle(50)
 
     lines = [NOTE] + script.lines + [f"{script.cycle} END"]
diff --git a/tests/unit/slot_wr/slot_wr_tb.sv b/tests/unit/slot_wr/slot_wr_tb.sv
--- a/tests/unit/slot_wr/slot_wr_tb.sv
+++ b/tests/unit/slot_wr/slot_wr_tb.sv
@@ -66,6 +66,7 @@
   int drains = 0;
   int expected_drains = 0;
   int events = 0;
+  int expected_events = 0;
 
   task automatic fail(string text);
     errors++;
@@ -184,6 +185,7 @@
             void'($sscanf(line, "%d %s %h", line_cycle, kind, a));
             expect_event = 1'b1;
             expect_carrier = 3'(a);
+            expected_events++;
           end
           "L": begin
             void'($sscanf(line, "%d %s %h %h", line_cycle, kind, a, b));
@@ -219,12 +221,13 @@
           check(framing_error, expect_framing, $sformatf("cycle %0d: framing_error %b, expected %b",
                                                          cycle, framing_error, expect_framing));
         end
-        check(wr_ev_valid, expect_event, $sformatf("cycle %0d: wr_ev_valid %b", cycle,
-                                                   wr_ev_valid));
+        check(wr_ev_valid, expect_event, $sformatf("cycle %0d: wr_ev_valid %b, expected %b",
+                                                   cycle, wr_ev_valid, expect_event));
         if (wr_ev_valid === 1'b1 && expect_event) begin
           events++;
-          check(wr_ev_carrier, expect_carrier, $sformatf("cycle %0d: overrun carrier %0d", cycle,
-                                                         wr_ev_carrier));
+          check(wr_ev_carrier, expect_carrier,
+                $sformatf("cycle %0d: wr_ev_carrier %0d, expected %0d", cycle, wr_ev_carrier,
+                          expect_carrier));
         end
         check(window_ready, expect_window, $sformatf("cycle %0d: window_ready %b, expected %b",
                                                      cycle, window_ready, expect_window));
@@ -240,6 +243,8 @@
              drains, events);
     if (drains != expected_drains || drains == 0)
       fail($sformatf("%0d drains, expected %0d", drains, expected_drains));
+    if (events != expected_events)
+      fail($sformatf("%0d wr_ev events, expected %0d", events, expected_events));
     $display("slot_wr_tb: %0d passed, %0d failed", passed, errors);
     $finish;
   end
