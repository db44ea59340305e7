diff --git a/model/weser_model.py b/model/weser_model.py
index d154672..087ec49 100644
--- a/model/weser_model.py
+++ b/model/weser_model.py
@@ -29,7 +29,7 @@ WORD_CODES = (CORRECTED, UNCORR_CORR, UNCORR_ENGINE)
 READER_ENGINE, READER_CORRELATOR, READER_WRITER, READER_SEQUENCER = 0, 1, 2, 3
 RECORDS = 4
 QUEUE_DEPTH = 4
-ID_VALUE = 0x57520003
+ID_VALUE = 0x57520004
 DRAIN_WINDOW = 2000
 
 DATA_POSITIONS = tuple(p for p in range(1, 47) if p & (p - 1))
@@ -781,3 +781,54 @@ def _set_class(record, cls):
     record["ce"] = int(cls == CE)
     record["ued"] = int(cls == UED)
     record["uec"] = int(cls == UEC)
+
+
+class DrainCount:
+    """The count behind DRAIN_MAX, cycle by cycle, as release 1.5 restarts it.
+
+    Events are given in cycle order, and an s_axis_tlast handshake before a last beat's
+    handshake in the same cycle. The count reads 0 in the cycle after a handshake that
+    restarts it. A handshake while a drain runs, from the cycle after its drain_start through
+    its last beat's cycle, defers the restart to that drain's end, where the count continues
+    from the last beat's cycle.
+    """
+
+    def __init__(self):
+        self.reset(0)
+
+    def reset(self, cycle):
+        """Core reset, released so that the count reads 0 in the given cycle."""
+        self.origin = cycle - 1
+        self.deferred = False
+        self.running = None
+        self.last = None
+
+    def _advance(self, cycle):
+        # the edge that ends the frame_end cycle applies a deferred restart
+        if self.last is not None and cycle > self.last:
+            if self.deferred:
+                self.origin = self.last
+            self.deferred = False
+            self.running = None
+            self.last = None
+
+    def start(self, cycle):
+        """drain_start in the given cycle; the drain runs from the next one."""
+        self._advance(cycle)
+        if self.running is None:
+            self.running = cycle + 1
+
+    def tlast(self, cycle):
+        """An s_axis_tlast handshake of any stream of carriers 0 to 5."""
+        self._advance(cycle)
+        if self.running is not None and self.running <= cycle:
+            self.deferred = True
+        else:
+            self.origin = cycle
+            self.deferred = False
+
+    def last_beat(self, cycle):
+        """The drain's last beat's handshake; returns the figure that DRAIN_MAX is offered."""
+        self._advance(cycle)
+        self.last = cycle
+        return min(cycle - self.origin, 0xFFFFFFFF)
diff --git a/tb/README.rst b/tb/README.rst
index 4997089..993aa1e 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -40,6 +40,11 @@ drain window            ``irq`` at each check is the model's record level or'ed
                         drain window bit, which the testbench takes from the drains it
                         measured since the last write of ``DRAIN_MAX`` or core reset (set
                         while that figure is above 2,000 cycles)
+drain count             the testbench counts each drain's figure for ``DRAIN_MAX`` from
+                        the last ``s_axis_tlast`` handshake of carriers 0 to 5, except that
+                        a handshake while a marked frame still waits for its drain's last
+                        beat, up to that beat's cycle, moves the start to the cycle of the
+                        last beat instead. ``DRAIN_MAX`` reads are compared with that count
 ``ERASED_LAST``         once the last beat of a drain has been accepted, ``ERASED_LAST``
                         reads the model's value for that drain (erased flags of the carriers'
                         last beats and the frame number)
@@ -131,7 +136,13 @@ regs            register map and reset values, unmapped and read-only
                 the reset on and never raised by the cut drain) and an access
                 in the first cycle after it, ``ID`` and ``vendor_n_imp_id``,
                 reads of ``STATUS`` and writes of ``DRAIN_MAX`` that overlap
-                the edge that sets the bit (see below)
+                the edge that sets the bit (see below); then overtaken drains:
+                the last beat 0, 1 and 2 cycles after the next frame's last
+                ``s_axis_tlast`` and 2,300 cycles after it, and that
+                ``s_axis_tlast`` in the cycle after the last beat (the
+                ``frame_end`` cycle) and two cycles after it, each with
+                ``DRAIN_MAX``, ``STATUS`` bit 2 and ``irq`` after the overtaken
+                drain and after the next one (see below)
 framing         random memories before the first frame, beats of carriers 6     R5, S2,
                 and 7, unused ``s_axis_tdata`` bits, 508 and 512 samples, a     S4
                 late ``s_axis_tlast``, fewer than eight streams (long time-
@@ -191,6 +202,24 @@ access met the edge, so the outcome of an access in the setting cycle itself, an
 that cycle, is checked by the unit test of the registers (``tests/unit/err_bank``), which drives
 the core access port cycle by cycle.
 
+The overtaken drains of ``regs`` (release 1.5) use the same erased frames. The first drain's last
+beat is held and released at an exact figure, and the next frame's eleven first samples are sent
+once the first drain's other beats have left, so that their ``s_axis_tlast`` handshakes meet a
+running drain. The next frame's last sample is then held back and offered so that its handshake
+falls a given number of cycles after the first frame's, and the testbench fails if it is not
+taken in that cycle. The next drain's last beat is held until ``DRAIN_MAX`` has been read and
+cleared, and released at an exact figure counted from its own frame. The model's count gives
+the figures that ``DRAIN_MAX`` must then hold: 2,001 and 2,001 for the last beat in the cycle of
+the next frame's last ``s_axis_tlast``, 2,001 and 2,000 one cycle after it, 2,000 and 2,000 two
+cycles after it (the next drain 2,002 cycles long), 2,600 and 2,001 for 2,300 cycles after it,
+and 2,001 and 2,000, 2,000 and 2,001 for that ``s_axis_tlast`` one and two cycles after the last
+beat. The ports do not show the drain's start or the sequencer's state, so the bench drives no
+``s_axis_tlast`` in the cycle of a drain's ``drain_start`` nor while the sequencer finishes a
+writeback after ``frame_end`` (an erased carrier has none), and it places no core reset or
+``DRAIN_MAX`` write on the edge that ends an overtaken drain. The unit test of the registers
+(``tests/unit/drain_window``) drives those cases cycle by cycle, and the engine's unit test checks
+``drain_running`` against ``drain_active`` and ``frame_end``.
+
 The findings are the rows of the design review (``doc/design_review.rst``). Every run uses
 the case set of its ``FF_TAPS`` and every frame covers both passes, so the even and odd
 offsets of ``limits`` are taken at each size. R9 concerns the clock tree and is covered by the
@@ -302,6 +331,11 @@ a write that meets the end clears          passes                          ``DRA
 
 The last change shows only in an access at the edge itself, which the ports cannot place.
 
+Release 1.5's bench was also run at ``FF_TAPS`` 2 in the simulator on release 1.3's RTL, with
+its ``ID`` changed to 4 so that only the count differs: the ``regs`` run failed with ``irq`` 0
+after the end of the first overtaken drain of 2,001 cycles, whose figure release 1.3 restarts
+at the next frame's last ``s_axis_tlast``.
+
 The control mutant that survives, as it did in release 1.0, sets the decision flops' enable
 (``decide_valid`` in the engine's ring) to 1, so that they also load in the cycles between
 passes. The value they take there is never used: the first symbol of a pass has both feedback
diff --git a/tb/weser_rx_tb.sv b/tb/weser_rx_tb.sv
index d31a49e..194e4e2 100644
--- a/tb/weser_rx_tb.sv
+++ b/tb/weser_rx_tb.sv
@@ -38,6 +38,7 @@ module weser_rx_tb;
   localparam logic [7:0] OP_IRQ_QUIET    = 8'h1C;
   localparam logic [7:0] OP_RELEASE      = 8'h1D;
   localparam logic [7:0] OP_UPDATE_WRITE = 8'h1E;
+  localparam logic [7:0] OP_TLAST_AT     = 8'h1F;
   localparam logic [7:0] OP_END          = 8'hFF;
 
   // apb outcome classes
@@ -195,6 +196,14 @@ module weser_rx_tb;
   int clear_first = 0;
   int figure_kept = 0;
 
+  // DRAIN_MAX's count: an s_axis_tlast handshake while a marked frame still waits for its last
+  // beat, up to that beat's cycle, moves the count's start to that cycle instead of restarting it
+  longint count_origin = 0;
+  bit restart_pending = 0;
+  longint last_end_cycle = -100;
+  int tlast_offset = -1;
+  int overtakes = 0;
+
   // apb background transfer, and the bus taken by one transfer at a time
   bit apb_claimed = 0;
   bit apb_busy = 0;
@@ -228,6 +237,16 @@ module weser_rx_tb;
                      records_level, window_missed()));
   endtask
 
+  task automatic tlast_handshake(input longint at);
+    if (tlast_cycles.size() != 0 && at != last_end_cycle) begin
+      restart_pending = 1'b1;
+      overtakes++;
+    end else begin
+      count_origin = at;
+      restart_pending = 1'b0;
+    end
+  endtask
+
   task automatic clear_window(input int value);
     if ((value > DRAIN_WINDOW) != window_missed())
       window_cycle = cycle;
@@ -395,13 +414,20 @@ module weser_rx_tb;
             fail("frame ended with no s_axis_tlast marked for it");
           else begin
             int drain;
+            int counted;
             drain = int'(cycle - tlast_cycles.pop_front());
+            counted = int'(cycle - count_origin);
+            last_end_cycle = cycle;
+            if (restart_pending) begin
+              count_origin = cycle;
+              restart_pending = 1'b0;
+            end
             drain_frames++;
-            last_drain = drain;
+            last_drain = counted;
             if (drain > drain_figure)
               drain_figure = drain;
-            if (drain > drain_since_clear)
-              clear_window(drain);
+            if (counted > drain_since_clear)
+              clear_window(counted);
             if (release_beat == beat_count) begin
               if (drain != release_figure)
                 fail($sformatf("released drain took %0d cycles, expected %0d", drain, release_figure));
@@ -717,14 +743,41 @@ module weser_rx_tb;
               fail($sformatf("samples.hex ends before sample %0d", sample_pointer));
             sample = samples[sample_pointer];
             sample_pointer++;
-            #(AXIS_DRIVE);
-            s_axis_tdata = sample[31:0];
-            s_axis_tuser = sample[35:32];
-            s_axis_tlast = sample[36];
-            s_axis_tvalid = 1'b1;
-            @(posedge clk);
-            while (!s_axis_tready)
+            if (sample[37] && tlast_offset >= 0) begin
+              // the marked sample waits so that its handshake falls the given number of cycles
+              // after the pending frame's last s_axis_tlast
+              longint target;
+              if (tlast_cycles.size() == 0)
+                fail("a placed s_axis_tlast with no frame waiting for its drain");
+              target = tlast_cycles[0] + tlast_offset;
+              if (cycle > target - 1)
+                fail($sformatf("placed s_axis_tlast due at cycle %0d, already %0d", target, cycle));
+              #(AXIS_DRIVE);
+              s_axis_tvalid = 1'b0;
+              s_axis_tlast = 1'b0;
+              while (cycle < target - 1)
+                @(posedge clk);
+              tlast_offset = -1;
+              #(AXIS_DRIVE);
+              s_axis_tdata = sample[31:0];
+              s_axis_tuser = sample[35:32];
+              s_axis_tlast = sample[36];
+              s_axis_tvalid = 1'b1;
               @(posedge clk);
+              if (!s_axis_tready || cycle != target)
+                fail($sformatf("placed s_axis_tlast not taken at cycle %0d", target));
+            end else begin
+              #(AXIS_DRIVE);
+              s_axis_tdata = sample[31:0];
+              s_axis_tuser = sample[35:32];
+              s_axis_tlast = sample[36];
+              s_axis_tvalid = 1'b1;
+              @(posedge clk);
+              while (!s_axis_tready)
+                @(posedge clk);
+            end
+            if (sample[36] && sample[34:32] < 3'd6)
+              tlast_handshake(cycle);
             if (sample[37])
               tlast_cycles.push_back(cycle);
           end
@@ -745,6 +798,7 @@ module weser_rx_tb;
           #(0.6 * clk_period);
           rst_n = 1'b1;
           clear_window(0);
+          restart_pending = 1'b0;
         end
         OP_APB_LOW: begin
           #(0.35 * pclk_period);
@@ -835,6 +889,8 @@ module weser_rx_tb;
           check_irq(command[0], "");
         OP_IRQ_QUIET:
           irq_quiet = command[0];
+        OP_TLAST_AT:
+          tlast_offset = int'(command[31:0]);
         OP_RELEASE: begin
           release_figure = int'(command[31:0]);
           release_edge = command[32];
@@ -990,6 +1046,10 @@ module weser_rx_tb;
           end
           $display("%0d beats checked, %0d frames, %0d faults injected, ERASED_LAST read after %0d drains",
                    beat_count, frame_ends, sram_fault_pkg::injected, erased_checks);
+          if (tlast_offset >= 0)
+            fail("a placed s_axis_tlast was never sent");
+          if (overtakes != 0)
+            $display("drain count: %0d s_axis_tlast handshakes met a drain that had not ended", overtakes);
           if (edge_checks + window_old + window_new + clear_first + figure_kept != 0)
             $display("drain window: irq checked at %0d drain ends, %0d STATUS reads and %0d DRAIN_MAX writes met the edge",
                      edge_checks, window_old + window_new, clear_first + figure_kept);
diff --git a/tests/cases/bench/README.rst b/tests/cases/bench/README.rst
index 84619d4..e6c6bd0 100644
--- a/tests/cases/bench/README.rst
+++ b/tests/cases/bench/README.rst
@@ -67,7 +67,7 @@ code  command          operands
                        line is reached
 12    drain bound      print and check the slot drain figure against N cycles
 13    error bound      check the hard-decision bit error rate against N parts per million
-14    drain maximum    read ``DRAIN_MAX`` and compare it with the measured figure
+14    drain maximum    read ``DRAIN_MAX`` and compare it with the counted figure
 15    interrupt        ``irq`` must equal [0]
 17    wait setup       wait until ``psel`` is high
 18    idle apb         wait N ``pclk`` cycles
@@ -89,6 +89,10 @@ code  command          operands
                        stalled beat N cycles into the write; the next line holds the
                        run index of that beat. ``DRAIN_MAX`` and ``STATUS`` then read
                        zero and bit 2 clear, or the drain's figure and bit 2 set
+1F    place tlast      offer the next sample with [37] set so that its handshake
+                       falls N cycles (N in [31:0]) after that of the frame still
+                       waiting for its drain's last beat; fail if it is not taken in
+                       exactly that cycle
 FF    end              final checks and ``BENCH PASS``
 ====  ===============  ==================================================================
 
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 9bd7ae6..938bb89 100755
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -14,7 +14,7 @@ ROOT = Path(__file__).resolve().parents[1]
 sys.path.insert(0, str(ROOT))
 
 from model import weser_model  # noqa: E402
-from model.weser_model import ID_VALUE, Slice  # noqa: E402
+from model.weser_model import ID_VALUE, DrainCount, Slice  # noqa: E402
 
 CASES = ROOT / "tests" / "cases" / "bench"
 TAPS_RANGE = (2, 3, 4)
@@ -70,6 +70,7 @@ OP_UPDATE_READ = 0x1B
 OP_IRQ_QUIET = 0x1C
 OP_RELEASE = 0x1D
 OP_UPDATE_WRITE = 0x1E
+OP_TLAST_AT = 0x1F
 OP_END = 0xFF
 MAGIC = 0x57524243
 
@@ -380,16 +381,22 @@ class Run:
         self.word(beat)
         self.estimate += 100
 
-    def release(self, beat, figure, edge=True):
+    def release(self, beat, figure, edge=True, counted=None):
         """Hold the beat until it leaves as the last beat of a drain of exactly figure cycles,
-        and check irq in the cycle after its handshake and after the edge that ends the drain."""
+        and check irq in the cycle after its handshake and after the edge that ends the drain.
+        DRAIN_MAX takes counted, where an overtake has made the count differ from the figure."""
         before = self.slice.irq()
-        self.slice.end_drain(figure)
+        self.slice.end_drain(figure if counted is None else counted)
         after = self.slice.irq()
         self.op(OP_RELEASE, figure, int(edge) | int(before) << 1 | int(after) << 2)
         self.word(beat)
         self.estimate += figure
 
+    def tlast_at(self, cycles):
+        """Send the next marked s_axis_tlast so that its handshake falls the given number of
+        cycles after that of the frame still waiting for its drain's last beat."""
+        self.op(OP_TLAST_AT, cycles)
+
     def irq_quiet(self, on):
         """irq must stay low in every cycle while on."""
         self.op(OP_IRQ_QUIET, int(on))
@@ -1141,6 +1148,7 @@ def run_regs(taps):
     update_reads(run, frame)
     run.check_records()
     drain_window(run)
+    overtaken_drains(run)
     run.finish()
     return run
 
@@ -1284,6 +1292,61 @@ def drain_window(run):
     run.check_records()
 
 
+def overtaken_drains(run):
+    """The next frame's last s_axis_tlast before, in and after the cycle of a drain's last beat.
+
+    Each drain is a frame with every carrier erased by framing, its last beat held. The next
+    frame's eleven first samples follow while the drain runs, and its last s_axis_tlast is placed
+    relative to the drain's own, so that the drain's last beat comes lead cycles after it. The
+    overtaken drain keeps its whole figure, and the next one counts lead cycles short.
+    """
+    run.write(DRAIN_MAX, 0)
+
+    def short_frame():
+        run.send([(stream, 0, 0, True) for stream in range(12)])
+        run.drain(None, wait=False)
+        return len(run.beats) - 1
+
+    def window_reads():
+        run.read(DRAIN_MAX, run.slice.drain_max)
+        run.read(STATUS, int(run.slice.drain_missed) << 2, mask=0x4)
+        run.expect_irq(run.slice.irq())
+
+    # figure of the overtaken drain, lead of its last beat, and the next drain's own figure
+    for figure, lead, next_figure in ((2001, 0, 2001), (2001, 1, 2001), (2000, 2, 2002), (2600, 2300, 4301),
+                                      (2001, -1, 2000), (2000, -2, 2001)):
+        count = DrainCount()
+        count.tlast(0)
+        count.start(1)
+        for stream in range(11):
+            count.tlast(figure - lead - 12 * (11 - stream))
+        if lead >= 0:
+            count.tlast(figure - lead)
+        counted = count.last_beat(figure)
+        if lead < 0:
+            count.tlast(figure - lead)
+        count.start(figure + 4)
+        next_counted = count.last_beat(figure - lead + next_figure)
+
+        run.write(DRAIN_MAX, 0)
+        last = short_frame()
+        run.release(last, figure, counted=counted)
+        run.wait_beats(settle=0, count=last)
+        run.tlast_at(figure - lead)
+        following = short_frame()
+        run.stall(following)
+        run.wait_beats(settle=0, count=last + 1)
+        window_reads()
+        run.write(DRAIN_MAX, 0)
+        run.release(following, next_figure, counted=next_counted)
+        run.wait_beats()
+        run.check_drain_max()
+        window_reads()
+    run.write(DRAIN_MAX, 0)
+    window_reads()
+    run.check_records()
+
+
 def run_framing(taps):
     """Sample counts, time-outs, missing and late s_axis_tlast, a stopped stream, random memories."""
     run = Run("framing", taps, random_fill=True)
diff --git a/tests/model/test_model_receiver.py b/tests/model/test_model_receiver.py
index 79331fa..5fdb866 100644
--- a/tests/model/test_model_receiver.py
+++ b/tests/model/test_model_receiver.py
@@ -4,7 +4,7 @@ import math
 
 import numpy as np
 
-from model.weser_model import (CODE_POINT, ID_VALUE, MIDAMBLE_CODE, Slice, engine_carrier,
+from model.weser_model import (CODE_POINT, ID_VALUE, MIDAMBLE_CODE, DrainCount, Slice, engine_carrier,
                                secded_decode, start_state, to_signed, unpack_timing)
 from test_model_units import rrc_pulse
 
@@ -270,7 +270,7 @@ def test_erased_last_after_overruns_and_reset():
     push_frame(model, clean_frame(rng), lengths={11: 508})
     model.drain()
     assert model.erased_last == 0x0001_0020
-    assert ID_VALUE == 0x5752_0003
+    assert ID_VALUE == 0x5752_0004
 
 
 def test_drain_window():
@@ -304,3 +304,88 @@ def test_drain_window():
     model.end_drain(2001)
     model.reset()
     assert model.drain_max == 0 and not model.irq()
+
+
+def overtaken(lead, figure=2001):
+    """A drain of the given figure whose last beat came lead cycles after the next frame's
+    last s_axis_tlast handshake; returns the count and the overtaken drain's last cycle."""
+    count = DrainCount()
+    count.tlast(100)
+    count.start(103)
+    count.tlast(100 + figure - lead)
+    assert count.last_beat(100 + figure) == figure
+    return count, 100 + figure
+
+
+def test_drain_count():
+    # a drain counts from its frame's last handshake to its last beat's handshake
+    count = DrainCount()
+    count.tlast(40)
+    count.tlast(52)
+    count.start(55)
+    assert count.last_beat(2052) == 2000
+    count.tlast(3000)
+    count.start(3004)
+    assert count.last_beat(5001) == 2001
+
+    # the next drain after an overtake is lead cycles short
+    for lead in (0, 1, 2, 1800):
+        count, last = overtaken(lead)
+        count.start(last + 3)
+        assert count.last_beat(last - lead + 2001) == 2001 - lead
+
+    # several handshakes in one drain give one restart at its end
+    count = DrainCount()
+    count.tlast(0)
+    count.start(2)
+    for cycle in (3, 700, 1400):
+        count.tlast(cycle)
+    assert count.last_beat(2500) == 2500
+    count.start(2510)
+    assert count.last_beat(4500) == 2000
+
+    # a handshake in the frame_end cycle or later restarts the count at once, deferred or not
+    for deferred in (False, True):
+        count = DrainCount()
+        count.tlast(0)
+        count.start(2)
+        if deferred:
+            count.tlast(1500)
+        assert count.last_beat(2001) == 2001
+        count.tlast(2002)
+        count.start(2006)
+        assert count.last_beat(4002) == 2000
+    count, last = overtaken(0)
+    count.tlast(last + 2)
+    assert count.last_beat(last + 2003) == 2001
+
+    # a handshake in the drain_start cycle itself restarts the count, since no drain runs yet
+    count = DrainCount()
+    count.tlast(0)
+    count.tlast(2)
+    count.start(2)
+    assert count.last_beat(2001) == 1999
+
+    # a drain without a handshake of its own counts on from the last restart
+    count = DrainCount()
+    count.tlast(0)
+    count.start(2)
+    assert count.last_beat(300) == 300
+    count.start(400)
+    assert count.last_beat(900) == 900
+
+    # a core reset clears the deferred restart, and the count reads 0 after it
+    count, last = overtaken(5)
+    count.reset(last + 1)
+    count.start(last + 50)
+    assert count.last_beat(last + 60) == 60
+    count, last = overtaken(5)
+    count.reset(last + 2)
+    count.tlast(last + 500)
+    count.start(last + 503)
+    assert count.last_beat(last + 2500) == 2000
+
+    # the count saturates
+    count = DrainCount()
+    count.tlast(0)
+    assert count.last_beat(1 << 33) == 0xFFFFFFFF
