diff --git a/model/weser_model.py b/model/weser_model.py
--- a/model/weser_model.py
+++ b/model/weser_model.py
@@ -29,7 +29,7 @@
 READER_ENGINE, READER_CORRELATOR, READER_WRITER, READER_SEQUENCER = 0, 1, 2, 3
 RECORDS = 4
 QUEUE_DEPTH = 4
-ID_VALUE = 0x57520004
+ID_VALUE = 0x57520005
 DRAIN_WINDOW = 2000
 
 DATA_POSITIONS = tuple(p for p in range(1, 47) if p & (p - 1))
@@ -500,6 +500,12 @@
         self.drain_max = 0
         self.correlator_results = {}
         self.engine_results = {}
+        self.pending = set()
+        self.reached = set()
+        self.overrun_before = set()
+        self.overrun_during = set()
+        self.overrun_next = set()
+        self.draining = False
 
     # sample input
 
@@ -519,7 +525,7 @@
         if n <= 509:
             state.samples.append((to_signed(i, 12), to_signed(q, 12)))
             if n >= 17 and n & 1:
-                self._write(stream, (n - 9) >> 1)
+                self._write(stream, (n - 9) >> 1, last)
 
         if last:
             if state.late:
@@ -530,18 +536,44 @@
                 state.good = state.count == 510
             state.restart()
 
-    def _write(self, stream, symbol):
+    def _write(self, stream, symbol, last=False):
         state = self.streams[stream]
         n = 2 * symbol + 9
         data = pack_word(mf_sample(state.samples, n - 1), mf_sample(state.samples, n))
         carrier, branch = stream >> 1, stream & 1
         self.buffers[2 * (carrier >> 1) + branch][256 * (carrier & 1) + symbol] = secded_encode(data)
+        self._overrun_write(stream)
 
-        if symbol == 137:
+        # the mark of word 137 is cleared by the stream's tlast, also on the beat that writes it,
+        # so such a beat never makes the carrier ready
+        if symbol == 137 and not last:
             state.midamble_written = True
             if self.streams[stream ^ 1].midamble_written:
                 self._correlate(carrier)
 
+    def _overrun_write(self, stream):
+        """Overrun by a buffer write into the stream's carrier region.
+
+        A carrier's burst is pending from the drain's start until the engine forms its last beat,
+        the beat that carries the erased flag. A write while it is pending erases that burst. A
+        write by a stream that has already delivered its tlast for the next frame erases the
+        carrier's next burst, also after the current burst's last beat was formed. Any other
+        write leaves every burst whole. OVERRUN is logged once per erased burst.
+        """
+        carrier = stream >> 1
+        if carrier in self.pending:
+            if carrier in self.overrun_before | self.overrun_during:
+                return
+            erased = self.overrun_during if carrier in self.reached else self.overrun_before
+        elif self.streams[stream].delivered:
+            if carrier in self.overrun_next:
+                return
+            erased = self.overrun_next
+        else:
+            return
+        erased.add(carrier)
+        self.log_overrun(carrier)
+
     def inject(self, buffer, addr, xor_mask):
         """Flip bits of a stored buffer word."""
         self.buffers[buffer][addr] ^= xor_mask
@@ -586,6 +618,8 @@
         if carrier in self.skip_correlation:
             self.skip_correlation.discard(carrier)
             return
+        if self.draining:
+            return
         self._flush()
         decoded = [self._region(carrier, b) for b in range(2)]
         result = correlate([w[0] for w in decoded[0]], [w[0] for w in decoded[1]])
@@ -603,9 +637,22 @@
         Carriers in overrun were overrun before the engine reached them and leave one erased
         beat. Carriers in overrun_during were overrun while the engine processed them and
         leave all their beats with the erased flag, soft bits taken from the buffers as they
-        are now.
+        are now. Neither is logged here. A burst that a stream erased by writing its next frame
+        before the drain's start leaves one erased beat as well.
         """
+        self.start_drain()
+        return self.finish_drain(overrun, overrun_during)
+
+    def start_drain(self):
+        """The drain's start. Writes that follow, until finish_drain, fall in the drain, and the
+        engine's progress is given by reach."""
         self._flush()
+        self.draining = True
+        self.pending = set(range(6))
+        self.reached = set()
+        self.overrun_before = self.overrun_next
+        self.overrun_during = set()
+        self.overrun_next = set()
         self.frames = (self.frames + 1) & 0xFFFFFFFF
         framing = [not all(self.streams[2 * c + b].delivered and self.streams[2 * c + b].good
                            for b in range(2)) for c in range(6)]
@@ -616,15 +663,41 @@
                 state.late = True
             state.delivered = False
             state.closed_late = False
-        timing = self.timing_valid
-        deferred = self.correlator_uncorrectable
+        self.drain_framing = framing
+        self.drain_timing = self.timing_valid
+        self.drain_deferred = self.correlator_uncorrectable
         self.timing_valid = [False] * 6
         self.correlator_uncorrectable = [False] * 6
         self.engine_results = {}
 
+    def reach(self, carrier, formed=False):
+        """The engine has begun the carrier's passes, and with formed has formed its last beat.
+
+        Writes into the region of a carrier that the engine has not reached erase its burst
+        before the drain, one beat. Writes while its passes run erase it during the drain, and
+        from its last beat on it is no longer pending.
+        """
+        self.pending -= set(range(carrier))
+        self.reached.update(range(carrier + 1))
+        if formed:
+            self.pending.discard(carrier)
+
+    def finish_drain(self, overrun=frozenset(), overrun_during=frozenset()):
+        """The rest of the drain, and its output beats."""
+        self._flush()
+        before = set(overrun) | self.overrun_before
+        during = set(overrun_during) | self.overrun_during
+        framing = self.drain_framing
+        timing = self.drain_timing
+        deferred = self.drain_deferred
+        self.draining = False
+        self.pending = set()
+        self.overrun_before = set()
+        self.overrun_during = set()
+
         beats = []
         for carrier in range(6):
-            if framing[carrier] or carrier in overrun or not timing[carrier]:
+            if framing[carrier] or carrier in before or not timing[carrier]:
                 if framing[carrier]:
                     self._sequencer_event(carrier, FRAMING)
                 elif not timing[carrier]:
@@ -643,7 +716,7 @@
             half = len(result.read_list) // 2
             erase = self._read_cycles(carrier, result.read_list[:half], READER_ENGINE, decoded)
             erase |= self._read_cycles(carrier, result.read_list[half:], READER_ENGINE, decoded)
-            erase |= deferred[carrier] or carrier in overrun_during
+            erase |= deferred[carrier] or carrier in during
 
             if erase:
                 beats += result.beats[:-1]
diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -106,7 +106,8 @@
                 stream that lets the others write the next frame before the
                 drain starts; ``ERASED_LAST`` of drains whose bursts the next
                 frame overran, single erased beats and a 220-beat burst with
-                the erased flag, and read while a drain is held
+                the erased flag, and read while a drain is held; then writes
+                around the formation of carrier 0's last beat (see below)
 reset_core      ``rst_n`` alone in mid-frame after odd and even access counts,  R3, R5,
                 an access in the first cycle after the release, ``rst_n`` 0 to  S3
                 3 cycles after a read ends, accesses during the reset and a
@@ -147,7 +148,8 @@
                 and 7, unused ``s_axis_tdata`` bits, 508 and 512 samples, a     S4
                 late ``s_axis_tlast``, fewer than eight streams (long time-
                 out), a missing ``s_axis_tlast``, a stream that stops at frame
-                symbol 100
+                symbol 100; then frames ended or closed on sample 283, with
+                ``timing_valid`` read before each drain (see below)
 limits          timing offsets of -8 and +8 half symbols and odd offsets (+1,   R2, R6
                 +5, -7 among them), frequency offsets up to 900 Hz, +4 symbols
                 on the same carriers in consecutive frames with different tail
@@ -220,6 +222,59 @@
 (``tests/unit/drain_window``) drives those cases cycle by cycle, and the engine's unit test checks
 ``drain_running`` against ``drain_active`` and ``frame_end``.
 
+The word-137 cases of ``framing`` (release 1.6) end frames on sample 283, whose beat writes word
+137 and carries ``s_axis_tlast``. Each frame is sent in two parts, and ``STATUS`` bits 16 to 21
+are read between them, after both streams of every carrier have passed sample 283 and before the
+drain. A stream of fewer than 510 samples ends 20 rounds before the others, so that every
+``s_axis_tlast`` falls within the short time-out. The cases are:
+
+* both streams of carrier 0 end a frame on sample 283 (carrier 0 erased by framing, no
+  ``timing_valid``), and the next frame is clean (carrier 0 processed, bit 16 set);
+* both streams of carrier 0 stop at sample 199 without ``s_axis_tlast``, the short time-out
+  drains the frame, and they close their late frames on sample 283 after the drain; bit 16 stays
+  clear until the next clean frame, which is processed;
+* stream 0 alone ends a frame on sample 283, stream 1 alone the next one, then a clean frame.
+
+A stream's first ``s_axis_tlast`` after a core reset cannot fall on a write of word 137, because
+the samples before it are dropped. In the last case only the reads of bit 16 show a mark that
+outlives its frame. The stale mark of stream 1 lets the correlator start on the clean frame before
+stream 1 has written its word 137, which changes the result only when the burst lies at +4
+symbols, and the case does not place it there.
+
+The overrun cases of ``backpressure`` (release 1.6) write stream 0's sample 17 of the next frame,
+its first write into carrier 0's region, around the formation of carrier 0's last beat (beat 219
+of the drain, symbol 230). Streams 0 and 1 send the next frame's samples 0 to 16, which write
+nothing, within the frame's last rounds, and the write's sample is sent a given number of cycles
+after the offer of a chosen beat. The rest of the next frame follows the end of the drain.
+
+==========  ==================================================  ============================
+case        stimulus                                            expected
+==========  ==================================================  ============================
+held        ``m_axis_tready`` low once the last beat is the     burst whole and unflagged,
+            next to leave, the write's sample 130 cycles after  no record, ``irq`` low
+            the beat's offer, ``m_axis_tready`` high again 60   throughout, ``ERASED`` and
+            cycles after that sample                            ``ERASED_LAST`` bit 0 clear
+held early  the same, but from beat 217 on, so that the output  erased flag on the last
+            buffer holds beats 217 and 218 and the last beat    beat, one OVERRUN record,
+            is not formed                                       ``ERASED`` and
+                                                                ``ERASED_LAST`` bit 0 count it
+free 0      ``m_axis_tready`` high, the write's sample 0        erased as above
+            cycles after the offer of beat 200
+free 1      the same, 1 cycle after                             burst whole, no record
+free 2      the same, 2 cycles after                            burst whole, no record
+free 3      the same, 3 cycles after                            burst whole, no record
+==========  ==================================================  ============================
+
+With ``m_axis_tready`` high, the sample of ``free 0`` reaches the writer one cycle before the last
+beat enters the output buffer, and those of ``free 1``, ``free 2`` and ``free 3`` reach it in the
+cycle of that entry, in the cycle of the beat's handshake and one cycle later.
+These positions were found in the simulator at ``FF_TAPS`` 2, 3 and 4, and the model's
+expectation of each case follows from them. A write by a stream that has already delivered its
+next frame's ``s_axis_tlast``, after the last beat is formed and before it is accepted, is not
+among the cases. That stream writes the next frame's word 137 while the drain runs, so the
+correlator skips the carrier and the next burst is erased for ``NO_TIMING`` in any case, and the
+ports cannot tell whether the write erased it. The model's tests cover that rule.
+
 The findings are the rows of the design review (``doc/design_review.rst``). Every run uses
 the case set of its ``FF_TAPS`` and every frame covers both passes, so the even and odd
 offsets of ``limits`` are taken at each size. R9 concerns the clock tree and is covered by the
@@ -336,6 +391,15 @@
 after the end of the first overtaken drain of 2,001 cycles, whose figure release 1.3 restarts
 at the next frame's last ``s_axis_tlast``.
 
+Release 1.6's new cases were also run at ``FF_TAPS`` 2 in the simulator on release 1.5's RTL, each
+case as a run of its own after a clean frame. The word-137 cases failed at the first read of
+``STATUS`` bit 16 (set for carrier 0 where the model has it clear). Without those reads the
+first two failed at the beats (carrier 0 left one erased beat, ``m_axis_tuser`` 0x800, on the
+clean frame of the first, and other soft bits on that of the second) and the third passed. Of
+the overrun cases, the held write failed with ``irq`` high and the writes 1 and 2 cycles after
+the offer of beat 200 (``free 1`` and ``free 2``) with an OVERRUN record that the model does not
+have. ``held early``, ``free 0`` and ``free 3`` passed, since release 1.5 treats them alike.
+
 The control mutant that survives, as it did in release 1.0, sets the decision flops' enable
 (``decide_valid`` in the engine's ring) to 1, so that they also load in the cycles between
 passes. The value they take there is never used: the first symbol of a pass has both feedback
diff --git a/tb/weser_rx_tb.sv b/tb/weser_rx_tb.sv
--- a/tb/weser_rx_tb.sv
+++ b/tb/weser_rx_tb.sv
@@ -39,6 +39,8 @@
   localparam logic [7:0] OP_RELEASE      = 8'h1D;
   localparam logic [7:0] OP_UPDATE_WRITE = 8'h1E;
   localparam logic [7:0] OP_TLAST_AT     = 8'h1F;
+  localparam logic [7:0] OP_WAIT_OFFER   = 8'h20;
+  localparam logic [7:0] OP_UNSTALL      = 8'h21;
   localparam logic [7:0] OP_END          = 8'hFF;
 
   // apb outcome classes
@@ -916,6 +918,15 @@
             @(posedge pclk);
         OP_STALL:
           stall_beat = int'(command[31:0]);
+        OP_WAIT_OFFER: begin
+          while (!(m_axis_tvalid === 1'b1 && beat_count == int'(command[31:0])))
+            @(posedge clk);
+          $display("beat %0d offered at cycle %0d", command[31:0], cycle);
+        end
+        OP_UNSTALL: begin
+          #(AXIS_DRIVE);
+          stall_beat = -1;
+        end
         OP_UPDATE_READ: begin
           logic [63:0] values;
           values = commands[pointer];
diff --git a/tests/cases/bench/README.rst b/tests/cases/bench/README.rst
--- a/tests/cases/bench/README.rst
+++ b/tests/cases/bench/README.rst
@@ -73,7 +73,7 @@
 18    idle apb         wait N ``pclk`` cycles
 19    skip beats       the remaining beats of a drain cut short by a core reset
 1A    stall            ``m_axis_tready`` low while beat N is the next to be accepted
-                       (N in [31:0]), until an update read releases it
+                       (N in [31:0]), until an update read or command 21 releases it
 1B    update read      read ``ERASED_LAST``, or the address in [43:32] if it is not
                        zero, from a ``pclk`` edge 3 to 5.6 ns after a ``clk`` edge and
                        release the stalled beat N ``clk`` cycles into the read (N in
@@ -93,6 +93,8 @@
                        falls N cycles (N in [31:0]) after that of the frame still
                        waiting for its drain's last beat; fail if it is not taken in
                        exactly that cycle
+20    wait offer       wait until beat N (N in [31:0]) is offered on ``m_axis``
+21    unstall          end the stall of command 1A
 FF    end              final checks and ``BENCH PASS``
 ====  ===============  ==================================================================
 
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -40,6 +40,10 @@
 LONG_TIMEOUT_GAP = 20000
 SETTLE = 64
 
+# delays from the offer of carrier 0's beat 200 to stream 0's sample 17, with m_axis_tready
+# high, and whether carrier 0's last beat is formed before that sample's write
+FREE_WRITES = ((0, False), (1, True), (2, True), (3, True))
+
 # command codes of tb/weser_rx_tb.sv
 OP_HEADER = 0x01
 OP_SAMPLES = 0x02
@@ -71,6 +75,8 @@
 OP_RELEASE = 0x1D
 OP_UPDATE_WRITE = 0x1E
 OP_TLAST_AT = 0x1F
+OP_WAIT_OFFER = 0x20
+OP_UNSTALL = 0x21
 OP_END = 0xFF
 MAGIC = 0x57524243
 
@@ -244,7 +250,6 @@
         self.records = []
         self.dibits = []
         self.injections = []
-        self.early_overrun = set()
         self.erased_last_before = 0
         self.clear_window = False
         self.estimate = 0
@@ -280,16 +285,9 @@
             if stream < 12:
                 state = self.slice.streams[stream]
                 position = state.count if state.synced else None
-                early = state.synced and state.delivered
                 self.slice.push(stream, i & 0xFFF, q & 0xFFF, last)
                 if position is not None:
                     self._inject_after(stream, position)
-                    carrier = stream >> 1
-                    writes = 17 <= position <= 509 and position & 1
-                    if early and writes and carrier not in self.early_overrun:
-                        # the stream writes its next frame before the drain has started
-                        self.slice.log_overrun(carrier)
-                        self.early_overrun.add(carrier)
         self.op(OP_SAMPLES, len(order))
         self.estimate += SAMPLE_CYCLES * len(order)
 
@@ -325,9 +323,16 @@
         The last beat carries ERASED_LAST as the drain leaves it, which the testbench reads
         once that beat is accepted.
         """
+        self.start_drain()
+        return self.finish_drain(frame, overrun, during, wait, ber)
+
+    def start_drain(self):
+        """The drain's start in the model, so that the samples sent next fall in the drain."""
         self.erased_last_before = self.slice.erased_last
-        beats = self.slice.drain(overrun=set(overrun) | self.early_overrun, overrun_during=set(during))
-        self.early_overrun = set()
+        self.slice.start_drain()
+
+    def finish_drain(self, frame, overrun=(), during=(), wait=True, ber=False):
+        beats = self.slice.finish_drain(overrun=set(overrun), overrun_during=set(during))
         erased_bursts = {b.carrier for b in beats if b.erased}
         unread = {b.carrier for b in beats if b.erased and b.symbol != 0} - set(during)
         for k, beat in enumerate(beats):
@@ -392,6 +397,19 @@
         self.word(beat)
         self.estimate += figure
 
+    def wait_offer(self, beat):
+        """Wait until the beat (run index) is offered on m_axis."""
+        self.op(OP_WAIT_OFFER, beat)
+        self.estimate += 2500
+
+    def unstall(self):
+        self.op(OP_UNSTALL)
+
+    def read_timing(self):
+        """STATUS bits 16 to 21, the carriers' timing_valid flags of the frame being sent."""
+        timing = sum(1 << c for c in range(6) if self.slice.timing_valid[c])
+        self.read(STATUS, timing << 16, mask=0x3F0000)
+
     def tlast_at(self, cycles):
         """Send the next marked s_axis_tlast so that its handshake falls the given number of
         cycles after that of the frame still waiting for its drain's last beat."""
@@ -808,6 +826,8 @@
     run.send(order[split:])
     run.drain(eighth)
     run.check_records()
+
+    overrun_cases(run, frame)
     run.finish()
     return run
 
@@ -1438,6 +1458,9 @@
     run.frame(ninth)
     run.drain(ninth)
     run.check_records()
+    run.clear_records()
+
+    mark_cases(run, frame)
     run.finish()
     return run
 
@@ -1477,6 +1500,169 @@
     return run
 
 
+def rounds(data, early=20):
+    """A frame's samples by round. A stream of fewer than 510 samples ends early rounds before
+    the last round, so that every s_axis_tlast falls within the short time-out."""
+    streams = columns(data)
+    last = max(len(items) for items in streams.values()) - 1
+    table = [[] for _ in range(last + 1)]
+    for stream, items in streams.items():
+        end = last - early if len(items) <= last else last
+        for index, item in enumerate(items):
+            table[end - len(items) + 1 + index].append(item)
+    return table
+
+
+def split_send(run, data, cut, idle=800):
+    """Send a frame, and between its rounds before cut and the rest read the carriers' timing
+    flags."""
+    table = rounds(data)
+    run.send([item for items in table[:cut] for item in items], marker_last=False)
+    run.idle(idle)
+    run.read_timing()
+    run.send([item for items in table[cut:] for item in items])
+
+
+def mark_cases(run, frame):
+    """Frames ended or closed on sample 283, whose write of word 137 sets no mark."""
+    mark_pair(run, frame)
+    mark_late(run, frame)
+    mark_apart(run, frame)
+
+
+def mark_pair(run, frame):
+    """Both streams of carrier 0 end a frame on sample 283, then a clean frame."""
+    short = frame(20)
+    for stream in (0, 1):
+        short.length[stream] = 284
+    clean = frame(21)
+    for data, cut in ((short, 500), (clean, 320)):
+        split_send(run, data, cut)
+        run.drain(data)
+        run.check_records()
+    run.clear_records()
+
+
+def mark_late(run, frame):
+    """Both streams of carrier 0 stop without s_axis_tlast, and close their late frames on
+    sample 283 after the time-out's drain."""
+    stopped = frame(22)
+    for stream in (0, 1):
+        stopped.length[stream] = 200
+        stopped.tlast[stream] = False
+    run.frame(stopped)
+    run.idle(TIMEOUT_GAP)
+    run.drain(stopped, wait=False)
+    run.wait_beats()
+    closing = [(stream, *stopped.streams[stream][n], n == 283) for n in range(200, 284) for stream in (0, 1)]
+    run.send(closing, marker_last=False)
+    run.idle(800)
+    run.read_timing()
+    clean = frame(23)
+    split_send(run, clean, 320)
+    run.drain(clean)
+    run.check_records()
+    run.clear_records()
+
+
+def mark_apart(run, frame):
+    """Stream 0 ends a frame on sample 283, stream 1 the next one, then a clean frame."""
+    first = frame(24)
+    first.length[0] = 284
+    second = frame(25)
+    second.length[1] = 284
+    clean = frame(26)
+    for data, cut in ((first, 500), (second, 500), (clean, 320)):
+        split_send(run, data, cut)
+        run.drain(data)
+        run.check_records()
+    run.clear_records()
+
+
+def columns(data):
+    """A frame's samples, stream by stream."""
+    order = data.beats()
+    return {stream: [item for item in order if item[0] == stream] for stream in range(12)}
+
+
+def aligned(streams):
+    """Interleave the streams' samples so that they all end in the same round."""
+    rounds = max(len(items) for items in streams.values())
+    order = []
+    for index in range(rounds):
+        for stream in sorted(streams):
+            position = index - rounds + len(streams[stream])
+            if position >= 0:
+                order.append(streams[stream][position])
+    return order
+
+
+def last_beat_write(run, data, following, stall, anchor, formed, delay, hold=60):
+    """Drain a frame whose 220 beats of carrier 0 lead, and write the next frame's first word
+    into carrier 0's region delay cycles after the offer of the drain's beat anchor.
+
+    data holds the frame's samples still to be sent, stream by stream. Streams 0 and 1 send the
+    next frame's samples 0 to 16, which write nothing, ahead of the frame's last round, and
+    stream 0's sample 17 is the write. With stall, m_axis_tready is low from the moment beat
+    stall is the next to leave until hold cycles after that sample. formed tells the model
+    whether the engine has formed carrier 0's last beat (beat 219) before the write. Returns
+    the next frame's samples still to be sent.
+    """
+    rest = columns(following)
+    sent = dict(data)
+    for stream in (0, 1):
+        sent[stream] = sent[stream] + rest[stream][:17]
+        rest[stream] = rest[stream][17:]
+    first = rest[0].pop(0)
+    base = len(run.beats)
+    run.send(aligned(sent))
+    run.start_drain()
+    run.slice.reach(0)
+    if stall is not None:
+        run.stall(base + stall)
+    run.wait_offer(base + anchor)
+    run.slice.reach(0, formed=formed)
+    run.idle(delay)
+    run.send([first], marker_last=False)
+    if stall is not None:
+        run.idle(hold)
+        run.unstall()
+    beats = run.finish_drain(following)
+    if beats[219].carrier != 0 or not beats[219].last:
+        raise RuntimeError("carrier 0 does not lead the drain with 220 beats")
+    return rest
+
+
+def overrun_cases(run, frame):
+    """Writes around the formation of carrier 0's last beat, held and free-running."""
+    run.clear_records()
+    run.write(DRAIN_MAX, 0)
+    run.check_records()
+
+    # held on its last beat: the write 130 cycles after the offer leaves the burst whole
+    data = frame(20)
+    run.irq_quiet(True)
+    rest = last_beat_write(run, columns(data), frame(21), stall=219, anchor=219, formed=True, delay=128)
+    run.check_records()
+    run.irq_quiet(False)
+
+    # held with two beats before it: the last beat is not formed, so the write erases
+    rest = last_beat_write(run, rest, frame(22), stall=217, anchor=217, formed=False, delay=128)
+    run.check_records()
+    run.clear_records()
+
+    # m_axis_tready high: writes from just before the last beat is formed to just after it
+    # is accepted
+    for delay, formed in FREE_WRITES:
+        following = frame(23 + delay)
+        rest = last_beat_write(run, rest, following, stall=None, anchor=200, formed=formed, delay=delay)
+        run.check_records()
+        run.clear_records()
+    run.send(aligned(rest))
+    run.drain(following)
+    run.check_records()
+
+
 RUNS = {
     "workload": run_workload,
     "ecc": run_ecc,
diff --git a/tests/model/test_model_receiver.py b/tests/model/test_model_receiver.py
--- a/tests/model/test_model_receiver.py
+++ b/tests/model/test_model_receiver.py
@@ -270,7 +270,7 @@
     push_frame(model, clean_frame(rng), lengths={11: 508})
     model.drain()
     assert model.erased_last == 0x0001_0020
-    assert ID_VALUE == 0x5752_0004
+    assert ID_VALUE == 0x5752_0005
 
 
 def test_drain_window():
@@ -389,3 +389,108 @@
     count = DrainCount()
     count.tlast(0)
     assert count.last_beat(1 << 33) == 0xFFFFFFFF
+
+
+def test_word_137_mark_and_tlast():
+    rng = np.random.default_rng(10)
+    model = Slice(2)
+    sync(model)
+
+    # both streams of carrier 0 end on sample 283: no correlation in that frame, and the next
+    # frame's writes of word 137 make the carrier ready again
+    push_frame(model, clean_frame(rng), lengths={0: 284, 1: 284})
+    assert model.timing_valid == [False] + [True] * 5
+    beats = model.drain()
+    assert beats[0] == (0, 1, 0, 0, 1)
+    push_frame(model, clean_frame(rng))
+    assert all(model.timing_valid)
+    beats = model.drain()
+    assert len(beats) == 1320 and not any(beat.erased for beat in beats)
+    assert [r["code"] for r in model.records() if r["valid"]] == [0x10]
+
+    # one stream alone on sample 283, whichever writes word 137 second
+    for stream in (0, 1):
+        push_frame(model, clean_frame(rng), lengths={stream: 284})
+        assert not model.timing_valid[0]
+        model.drain()
+
+    # a late frame closed on sample 283 sets no mark either
+    frame = clean_frame(rng)
+    push_frame(model, frame, lengths={0: 200, 1: 200}, missing={0, 1})
+    model.drain()
+    for n in range(200, 284):
+        for stream in (0, 1):
+            model.push(stream, *frame[stream][n], n == 283)
+    assert not model.timing_valid[0]
+    push_frame(model, clean_frame(rng))
+    assert model.timing_valid[0]
+    beats = model.drain()
+    assert len(beats) == 1320 and not any(beat.erased for beat in beats)
+
+
+def test_overrun_window():
+    rng = np.random.default_rng(11)
+    model = Slice(2)
+    sync(model)
+    following = clean_frame(rng)
+
+    # a write after carrier 0's last beat is formed leaves its burst whole and logs nothing
+    push_frame(model, clean_frame(rng))
+    model.start_drain()
+    model.reach(0, formed=True)
+    for n in range(18):
+        model.push(0, *following[0][n], False)
+    beats = model.finish_drain()
+    assert not any(beat.erased for beat in beats)
+    assert model.erased == 0 and model.erased_last & 0x3F == 0
+    assert not any(r["valid"] for r in model.records())
+
+    # one while it is pending erases it: flag, count, ERASED_LAST and one record agree
+    model.reset()
+    sync(model)
+    push_frame(model, clean_frame(rng))
+    model.start_drain()
+    model.reach(0)
+    for n in range(20):
+        model.push(0, *following[0][n], False)
+    model.reach(0, formed=True)
+    beats = model.finish_drain()
+    assert [beat.carrier for beat in beats if beat.erased] == [0] and beats[219].last
+    assert model.erased == 1 and model.erased_last & 0x3F == 0x01
+    assert [(r["code"], r["carrier"], r["reader"]) for r in model.records() if r["valid"]] == [(0x11, 0, 2)]
+
+    # a carrier not yet reached leaves one erased beat
+    model.reset()
+    sync(model)
+    push_frame(model, clean_frame(rng))
+    model.start_drain()
+    model.reach(0)
+    for n in range(18):
+        model.push(2, *following[2][n], False)
+    beats = model.finish_drain()
+    assert [beat for beat in beats if beat.carrier == 1] == [(0, 1, 1, 0, 1)]
+
+    # a stream that has delivered its next frame erases the carrier's next burst, also after the
+    # current burst's last beat was formed
+    model.reset()
+    sync(model)
+    push_frame(model, clean_frame(rng))
+    model.start_drain()
+    model.reach(0, formed=True)
+    for n in range(510):
+        model.push(0, *following[0][n], n == 509)
+    for n in range(18):
+        model.push(0, *following[0][n], False)
+    beats = model.finish_drain()
+    assert not any(beat.erased for beat in beats)
+    assert [(r["code"], r["carrier"]) for r in model.records() if r["valid"]] == [(0x11, 0)]
+
+    # its frame wrote word 137 while the drain ran, so the next burst also lacks a correlator
+    # result
+    rest = clean_frame(rng)
+    for n in range(510):
+        for stream in range(1, 12):
+            model.push(stream, *rest[stream][n], n == 509)
+    beats = model.drain()
+    assert beats[0] == (0, 1, 0, 0, 1) and model.erased == 1
+    assert [(r["code"], r["carrier"]) for r in model.records() if r["valid"]] == [(0x11, 0), (0x12, 0)]
