diff --git a/model/weser_model.py b/model/weser_model.py
--- a/model/weser_model.py
+++ b/model/weser_model.py
@@ -29,7 +29,7 @@
 READER_ENGINE, READER_CORRELATOR, READER_WRITER, READER_SEQUENCER = 0, 1, 2, 3
 RECORDS = 4
 QUEUE_DEPTH = 4
-ID_VALUE = 0x57520005
+ID_VALUE = 0x57520006
 DRAIN_WINDOW = 2000
 
 DATA_POSITIONS = tuple(p for p in range(1, 47) if p & (p - 1))
@@ -557,22 +557,21 @@
         A carrier's burst is pending from the drain's start until the engine forms its last beat,
         the beat that carries the erased flag. A write while it is pending erases that burst. A
         write by a stream that has already delivered its tlast for the next frame erases the
-        carrier's next burst, also after the current burst's last beat was formed. Any other
-        write leaves every burst whole. OVERRUN is logged once per erased burst.
+        carrier's next burst, while the current burst is pending as well as after its last beat
+        was formed, so such a write can erase both. Any other write leaves every burst whole. A
+        write that newly erases a burst logs one OVERRUN, also when it erases two.
         """
         carrier = stream >> 1
-        if carrier in self.pending:
-            if carrier in self.overrun_before | self.overrun_during:
-                return
-            erased = self.overrun_during if carrier in self.reached else self.overrun_before
-        elif self.streams[stream].delivered:
-            if carrier in self.overrun_next:
-                return
-            erased = self.overrun_next
-        else:
-            return
-        erased.add(carrier)
-        self.log_overrun(carrier)
+        erased = False
+        if carrier in self.pending and carrier not in self.overrun_before | self.overrun_during:
+            burst = self.overrun_during if carrier in self.reached else self.overrun_before
+            burst.add(carrier)
+            erased = True
+        if self.streams[stream].delivered and carrier not in self.overrun_next:
+            self.overrun_next.add(carrier)
+            erased = True
+        if erased:
+            self.log_overrun(carrier)
 
     def inject(self, buffer, addr, xor_mask):
         """Flip bits of a stored buffer word."""
@@ -637,8 +636,9 @@
         Carriers in overrun were overrun before the engine reached them and leave one erased
         beat. Carriers in overrun_during were overrun while the engine processed them and
         leave all their beats with the erased flag, soft bits taken from the buffers as they
-        are now. Neither is logged here. A burst that a stream erased by writing its next frame
-        before the drain's start leaves one erased beat as well.
+        are now. Neither is logged here. A burst that a delivered stream erased by writing its
+        next frame before the drain's start, also during the drain before, leaves one erased beat
+        as well.
         """
         self.start_drain()
         return self.finish_drain(overrun, overrun_during)
@@ -760,7 +760,7 @@
     # events and records
 
     def log_overrun(self, carrier):
-        """Writer event for a carrier overrun (once per burst)."""
+        """Writer event for a carrier overrun (once per write that newly erases a burst)."""
         self._flush()
         self._cycle([{"cls": UED, "code": OVERRUN, "buffer": 0, "addr": 0, "carrier": carrier,
                       "reader": READER_WRITER, "syndrome": 0}])
diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -107,7 +107,9 @@
                 drain starts; ``ERASED_LAST`` of drains whose bursts the next
                 frame overran, single erased beats and a 220-beat burst with
                 the erased flag, and read while a drain is held; then writes
-                around the formation of carrier 0's last beat (see below)
+                around the formation of carrier 0's last beat, and after a
+                core reset a stream that delivers the next frame while the
+                drain is held and writes the frame after it (see below)
 reset_core      ``rst_n`` alone in mid-frame after odd and even access counts,  R3, R5,
                 an access in the first cycle after the release, ``rst_n`` 0 to  S3
                 3 cycles after a read ends, accesses during the reset and a
@@ -275,6 +277,34 @@
 correlator skips the carrier and the next burst is erased for ``NO_TIMING`` in any case, and the
 ports cannot tell whether the write erased it. The model's tests cover that rule.
 
+The next-burst case of ``backpressure`` (release 1.7) follows a core reset and the first
+``s_axis_tlast`` of every stream. ``m_axis_tready`` is held low from the start of a drain, so the
+engine waits in carrier 0's passes while the next frame arrives: samples 0 to 282 of all twelve
+streams, samples 283 to 508 of every stream but stream 1, and stream 0's sample 509 with
+``s_axis_tlast``. These writes erase the six bursts of the held drain (carrier 0 with 220 beats,
+the others with one erased beat each), and the records are then read and cleared. Stream 0, which
+has delivered, sends samples 0 to 283 of the frame after. Its first write finds carrier 0's burst
+pending and already erased, and must erase the carrier's next burst. Streams 2 to 8 then send
+their sample 509 with ``s_axis_tlast`` and ``m_axis_tready`` rises. About 200 cycles after the
+drain's last beat, stream 1 sends samples 283 to 508, whose word 137 lets the correlator run for
+carrier 0, and streams 1, 9, 10 and 11 send their last sample.
+
+=====================================  ====================================================
+drain                                  expected
+=====================================  ====================================================
+held drain                             carrier 0 as 220 beats with the erased flag on the
+                                       last, carriers 1 to 5 as single erased beats, six
+                                       ``OVERRUN`` events (four records, two lost)
+next drain                             carrier 0 as a single erased beat, one count in
+                                       ``ERASED``, bit 0 in ``ERASED_LAST`` and one
+                                       ``OVERRUN`` record from stream 0's first write;
+                                       carriers 1 to 5 as single erased beats for
+                                       ``NO_TIMING``
+=====================================  ====================================================
+
+The records are not read between stream 0's first write and the next drain, so that a slot
+writer which leaves the next burst whole fails at that drain's first beat.
+
 The findings are the rows of the design review (``doc/design_review.rst``). Every run uses
 the case set of its ``FF_TAPS`` and every frame covers both passes, so the even and odd
 offsets of ``limits`` are taken at each size. R9 concerns the clock tree and is covered by the
@@ -400,6 +430,12 @@
 the offer of beat 200 (``free 1`` and ``free 2``) with an OVERRUN record that the model does not
 have. ``held early``, ``free 0`` and ``free 3`` passed, since release 1.5 treats them alike.
 
+Release 1.7's case was run with the whole ``backpressure`` run in the simulator at ``FF_TAPS`` 2
+and 4, and passed on release 1.7's RTL. On release 1.6's RTL, with the same case files, the run
+passed up to the next drain of that case and failed at its first beat, where carrier 0 began a
+burst (``m_axis_tuser`` 0x06E, ``m_axis_tlast`` 0) in place of its single erased beat
+(``m_axis_tuser`` 0x800, ``m_axis_tlast`` 1).
+
 The control mutant that survives, as it did in release 1.0, sets the decision flops' enable
 (``decide_valid`` in the engine's ring) to 1, so that they also load in the cycles between
 passes. The value they take there is never used: the first symbol of a pass has both feedback
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -828,6 +828,7 @@
     run.check_records()
 
     overrun_cases(run, frame)
+    next_burst_case(run, frame)
     run.finish()
     return run
 
@@ -1663,6 +1664,53 @@
     run.check_records()
 
 
+def next_burst_case(run, frame):
+    """Stream 0 delivers the next frame while the drain is held from its start, and writes the
+    frame after it while carrier 0's burst is still pending. Stream 1 lags with its word 137
+    until that drain has ended, so that carrier 0 is correlated for the next frame.
+
+    The records are read and cleared before that write, and checked again only after the next
+    drain, so that a slot writer which leaves the next burst whole fails first at its beats.
+    """
+    run.core_reset()
+    run.settle_core()
+    run.prime()
+    held = frame(30)
+    next_frame = frame(31)
+    following = columns(next_frame)
+    after = columns(frame(32))
+
+    # m_axis_tready low from the drain's start, the engine held in carrier 0's passes
+    run.frame(held)
+    run.stall(len(run.beats))
+    run.start_drain()
+    run.slice.reach(0)
+
+    # the next frame overruns all six bursts, stream 1 stops before sample 283 and stream 0
+    # delivers
+    order = [following[stream][n] for n in range(283) for stream in range(12)]
+    order += [following[stream][n] for n in range(283, 509) for stream in range(12) if stream != 1]
+    order.append(following[0][509])
+    run.send(order, marker_last=False)
+    run.check_records()
+    run.clear_records()
+
+    # stream 0 writes words 4 to 137 of the frame after, then streams 2 to 8 deliver
+    order = after[0][:284] + [following[stream][509] for stream in range(2, 9)]
+    run.send(order, marker_last=False)
+    run.unstall()
+    run.finish_drain(held)
+    run.idle(136)
+
+    # stream 1 makes carrier 0 ready, and the last four s_axis_tlast start the drain
+    order = following[1][283:509] + [following[stream][509] for stream in (1, 9, 10, 11)]
+    run.send(order)
+    beats = run.drain(next_frame)
+    if beats[0] != (0, 1, 0, 0, 1):
+        raise RuntimeError("carrier 0's next burst is not erased")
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
-    assert ID_VALUE == 0x5752_0005
+    assert ID_VALUE == 0x5752_0006
 
 
 def test_drain_window():
@@ -494,3 +494,106 @@
     beats = model.drain()
     assert beats[0] == (0, 1, 0, 0, 1) and model.erased == 1
     assert [(r["code"], r["carrier"]) for r in model.records() if r["valid"]] == [(0x11, 0), (0x12, 0)]
+
+
+def test_overrun_pending_and_next():
+    rng = np.random.default_rng(12)
+    following = clean_frame(rng)
+
+    # records disabled, so that every OVERRUN event is lost and counted in LOST
+    for reached in (False, True):
+        model = Slice(2)
+        sync(model)
+        model.control = [0xC] * 4
+        push_frame(model, clean_frame(rng))
+        model.start_drain()
+        if reached:
+            model.reach(0)
+
+        # stream 0 delivers a frame of ten samples, which write nothing
+        for n in range(10):
+            model.push(0, 5, -5, n == 9)
+        assert model.lost == 0
+
+        # its write of word 4 erases the pending burst and the next one with a single event
+        for n in range(18):
+            model.push(0, *following[0][n], False)
+        assert model.lost == 1
+
+        # writes whose bursts are already erased log nothing
+        for n in range(18, 40):
+            model.push(0, *following[0][n], False)
+        for n in range(40):
+            model.push(1, *following[1][n], False)
+        assert model.lost == 1
+
+        beats = model.finish_drain()
+        burst = [beat for beat in beats if beat.carrier == 0]
+        if reached:
+            assert len(burst) == 220 and burst[-1].erased and not any(b.erased for b in burst[:-1])
+        else:
+            assert burst == [(0, 1, 0, 0, 1)]
+        assert model.erased == 1
+
+        # the next burst leaves one erased beat, and the drain logs nothing for it
+        for n in range(40, 510):
+            for stream in (0, 1):
+                model.push(stream, *following[stream][n], n == 509)
+        rest = clean_frame(rng)
+        for n in range(510):
+            for stream in range(2, 12):
+                model.push(stream, *rest[stream][n], n == 509)
+        assert model.timing_valid == [True] * 6
+        beats = model.drain()
+        assert beats[0] == (0, 1, 0, 0, 1) and len(beats) == 1101
+        assert model.erased == 2 and model.erased_last == 0x0002_0001
+        assert model.lost == 1
+
+
+def test_overrun_next_while_held():
+    rng = np.random.default_rng(13)
+    model = Slice(4)
+    sync(model)
+    held, following, after = clean_frame(rng), clean_frame(rng), clean_frame(rng)
+
+    # the drain is held in carrier 0's passes while the next frame overruns every burst
+    push_frame(model, held)
+    model.start_drain()
+    model.reach(0)
+    for n in range(509):
+        for stream in range(12):
+            if n < 283 or stream != 1:
+                model.push(stream, *following[stream][n], False)
+    model.push(0, *following[0][509], True)
+    records = model.records()
+    assert [(r["code"], r["carrier"]) for r in records] == [(0x11, c) for c in range(4)]
+    assert model.lost == 2
+    for index in range(4):
+        model.clear_record(index)
+
+    # stream 0 has delivered, and its first write of the frame after erases carrier 0's next
+    # burst, although its pending burst is already erased
+    for n in range(284):
+        model.push(0, *after[0][n], False)
+    records = model.records()
+    assert [(r["code"], r["carrier"], r["reader"]) for r in records if r["valid"]] == [(0x11, 0, 2)]
+    for stream in range(2, 9):
+        model.push(stream, *following[stream][509], True)
+    assert model.lost == 2 and sum(r["valid"] for r in model.records()) == 1
+
+    beats = model.finish_drain()
+    assert [beat.carrier for beat in beats if beat.erased] == list(range(6)) and len(beats) == 225
+    assert model.erased == 6
+
+    # stream 1 writes word 137 after the drain, so the correlator runs for carrier 0
+    for n in range(283, 509):
+        model.push(1, *following[1][n], False)
+    for stream in (1, 9, 10, 11):
+        model.push(stream, *following[stream][509], True)
+    assert model.timing_valid == [True] + [False] * 5
+    beats = model.drain()
+    assert beats == [(0, 1, c, 0, 1) for c in range(6)]
+    assert model.erased == 12 and model.erased_last == 0x0002_003F
+    records = model.records()
+    assert [(r["code"], r["carrier"]) for r in records] == [(0x11, 0), (0x12, 1), (0x12, 2), (0x12, 3)]
+    assert model.lost == 4
