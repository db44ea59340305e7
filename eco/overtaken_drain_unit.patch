diff --git a/tests/unit/drain_window/drain_window_tb.sv b/tests/unit/drain_window/drain_window_tb.sv
index a4dac4f..89880d9 100644
--- a/tests/unit/drain_window/drain_window_tb.sv
+++ b/tests/unit/drain_window/drain_window_tb.sv
@@ -10,7 +10,7 @@ module drain_window_tb;
   localparam logic [11:0] ERASED_LAST    = 12'h01C;
   localparam logic [11:0] VENDOR_ID      = 12'h100;
   localparam logic [11:0] VENDOR_ID_HIGH = 12'h104;
-  localparam logic [31:0] ID_VALUE       = 32'h5752_0003;
+  localparam logic [31:0] ID_VALUE       = 32'h5752_0004;
   localparam longint      WINDOW         = 2000;
 
   logic            clk   = 1'b0;
@@ -24,6 +24,7 @@ module drain_window_tb;
   logic [31:0]     core_rdata;
   logic            core_done;
   logic            drain_active   = 1'b0;
+  logic            drain_running  = 1'b0;
   logic            corr_active    = 1'b0;
   logic [5:0]      taps_valid     = 6'b101101;
   logic [5:0]      timing_valid   = 6'b010011;
@@ -53,6 +54,7 @@ module drain_window_tb;
     .core_rdata       (core_rdata),
     .core_done        (core_done),
     .drain_active     (drain_active),
+    .drain_running    (drain_running),
     .corr_active      (corr_active),
     .taps_valid       (taps_valid),
     .timing_valid     (timing_valid),
@@ -76,9 +78,16 @@ module drain_window_tb;
   );
 
   // registers as specified
-  // frame_tlast holds, per drain not yet ended, the cycle of its frame's last s_axis_tlast
+  // the count reads now - count_origin - 1
+  // a handshake while a drain runs, through its last beat's cycle, moves the origin to that cycle
+  // at the drain's end instead of restarting the count
   longint      now               = 0;
-  longint      frame_tlast [$];
+  longint      count_origin      = -1;
+  logic        restart_pending   = 1'b0;
+  longint      frame_tlast       = 0;
+  longint      stated_figure     = -1;
+  int          active_tail       = 0;
+  int          drain_tail        = 0;
   longint      model_drain_max   = 0;
   logic [31:0] model_frames      = '0;
   logic [31:0] model_erased_last = '0;
@@ -88,11 +97,11 @@ module drain_window_tb;
 
   int    passed        = 0;
   int    failed        = 0;
-  int    listed        = 0;
   int    read_percent  = 20;
   string phase         = "";
   string printed_phase = "";
   int    phase_errors  = 0;
+  int    phase_failed [string];
 
   function automatic logic window_missed();
     return model_drain_max > WINDOW;
@@ -123,20 +132,19 @@ module drain_window_tb;
     endcase
   endfunction
 
-  // the listed miss: DRAIN_MAX restarts its count at every s_axis_tlast, so a drain that meets
-  // the next frame's tlast loses its own figure
-  localparam string LISTED_PHASE = "drain starting in the last-beat cycle of a 2,001-cycle drain";
-
-  function automatic void fail();
-    if (phase == LISTED_PHASE) begin
-      listed++;
-    end else begin
-      failed++;
-    end
+  function automatic longint count_at(input longint cycle_index);
+    longint value;
+    value = cycle_index - count_origin - 1;
+    return (value > 64'hffff_ffff) ? 64'hffff_ffff : value;
   endfunction
 
   // a wrong level repeats every cycle, so only the first few failures of a phase are printed
   function automatic logic report();
+    if (phase_failed.exists(phase)) begin
+      phase_failed[phase]++;
+    end else begin
+      phase_failed[phase] = 1;
+    end
     if (phase != printed_phase) begin
       printed_phase = phase;
       phase_errors  = 0;
@@ -147,13 +155,9 @@ module drain_window_tb;
 
   task automatic check(input string what, input logic [31:0] value, input logic [31:0] want);
     if (value !== want) begin
-      fail();
+      failed++;
       if (report()) begin
-        if (phase == LISTED_PHASE) begin
-          $display("listed miss: %s, %s: read %08h, expected %08h", phase, what, value, want);
-        end else begin
-          $error("%s, %s: read %08h, expected %08h", phase, what, value, want);
-        end
+        $error("%s, %s: read %08h, expected %08h", phase, what, value, want);
       end
     end else begin
       passed++;
@@ -162,13 +166,9 @@ module drain_window_tb;
 
   task automatic check_irq(input string what, input logic want);
     if (irq !== want) begin
-      fail();
+      failed++;
       if (report()) begin
-        if (phase == LISTED_PHASE) begin
-          $display("listed miss: %s, %s: irq %b, expected %b", phase, what, irq, want);
-        end else begin
-          $error("%s, %s: irq %b, expected %b", phase, what, irq, want);
-        end
+        $error("%s, %s: irq %b, expected %b", phase, what, irq, want);
       end
     end else begin
       passed++;
@@ -177,14 +177,13 @@ module drain_window_tb;
 
   // one core cycle: inputs are set after an edge, irq is checked in the cycle and a read after
   // the edge that ends it
-  // tlast with new_frame low is a later stream's s_axis_tlast of the newest frame, which
-  // restarts that drain's count
-  task automatic cycle(input logic tlast = 1'b0, input logic new_frame = 1'b1,
+  task automatic cycle(input logic tlast = 1'b0,
                        input logic start = 1'b0, input int done = -1, input logic erased = 1'b0,
                        input logic read = 1'b0, input logic [11:0] addr = STATUS,
                        input logic write = 1'b0, input logic [3:0] strb = 4'hF,
                        input string what = "random read");
     logic [31:0] want;
+    logic        overtaking;
     longint      figure;
 
     tlast_seen     = tlast;
@@ -201,6 +200,10 @@ module drain_window_tb;
       want = expected_read(addr);
     end
 
+    // a drain is overtaken from its first active cycle through its last beat's cycle, which
+    // precedes the frame_end cycle
+    overtaking = drain_running && done != 5;
+
     @(negedge clk);
     check_irq(what, window_missed());
 
@@ -215,29 +218,55 @@ module drain_window_tb;
       model_drain_max = 0;
     end
     if (done == 5) begin
-      if (frame_tlast.size() == 0) begin
+      if (!drain_running) begin
         $fatal(1, "%s: a drain ends that never began", phase);
       end
-      figure = now - 1 - frame_tlast.pop_front();
+      figure = count_at(now);
+      if (stated_figure >= 0 && figure != stated_figure) begin
+        $fatal(1, "%s: the model counts %0d cycles, the phase states %0d", phase, figure, stated_figure);
+      end
       if (figure > model_drain_max) begin
         model_drain_max = figure;
       end
       model_erased_last = {model_frames[15:0], 10'd0, erased, drain_bits};
       drain_bits        = '0;
-      drain_active      = 1'b0;
     end else if (done >= 0) begin
       drain_bits[done] = erased;
     end
+
+    // count restarts
+    if (tlast && overtaking) begin
+      restart_pending = 1'b1;
+    end else if (tlast) begin
+      count_origin    = now;
+      restart_pending = 1'b0;
+    end else if (done == 5 && restart_pending) begin
+      count_origin    = now - 1;
+      restart_pending = 1'b0;
+    end
     if (tlast) begin
-      if (new_frame || frame_tlast.size() == 0) begin
-        frame_tlast.push_back(now);
+      frame_tlast = now;
+    end
+
+    // drain_active can outlast drain_running by the sequencer's last writeback
+    if (done == 5) begin
+      drain_running = 1'b0;
+      active_tail   = 0;
+      if (drain_tail == 0) begin
+        drain_active = 1'b0;
       end else begin
-        frame_tlast[$] = now;
+        active_tail = drain_tail;
+      end
+    end else if (active_tail > 0) begin
+      active_tail--;
+      if (active_tail == 0) begin
+        drain_active = 1'b0;
       end
     end
     if (start) begin
       model_frames++;
-      drain_active = 1'b1;
+      drain_active  = 1'b1;
+      drain_running = 1'b1;
     end
     now++;
   endtask
@@ -257,40 +286,127 @@ module drain_window_tb;
     cycle(.write(1'b1), .addr(addr), .strb(strb), .what(what));
   endtask
 
-  // a drain of length cycles as DRAIN_MAX counts them, from the s_axis_tlast handshake at index 0
-  // to the handshake of carrier 5's last beat at index length
-  // carrier 5's done pulse follows in the setting cycle, as in the slice
-  // next_start 1 puts the next frame's s_axis_tlast in the last-beat cycle and its drain_start in
-  // the setting cycle, and next_start 2 puts both in the setting cycle
+  // a drain of length cycles from its frame's last s_axis_tlast handshake at index 0 to the
+  // handshake of carrier 5's last beat at index length; carrier 5's done pulse follows in the
+  // setting cycle (frame_end), as in the slice
+  // next_tlast is the index of the next frame's last s_axis_tlast, after next_streams - 1 earlier
+  // streams 12 cycles apart, and next_start that of its drain_start; a continued drain is that
+  // next frame's, indexed from its last tlast, with its start already given
+  // end_reset 0 asserts a core reset in the setting cycle, so that it meets the edge that ends the
+  // drain, and 1 one cycle later; late_write writes DRAIN_MAX one cycle after the setting cycle
+  // figure is the count that the phase states for this drain
   task automatic drain(input longint length, input logic [5:0] erased = '0,
                        input logic end_write = 1'b0, input logic [11:0] end_read = STATUS,
                        input longint clear_at = -1, input int streams = 1,
-                       input int next_start = 0, input logic continued = 1'b0,
-                       input longint load_at = -1, input longint load_count = 0);
+                       input longint next_tlast = -1, input int next_streams = 1,
+                       input longint next_start = -1, input logic continued = 1'b0,
+                       input longint load_at = -1, input longint load_count = 0,
+                       input longint figure = -1, input int tail = 0,
+                       input logic late_write = 1'b0, input int end_reset = -1,
+                       input longint extra_tlast = -1);
     longint first;
+    longint last_index;
 
     if (continued) begin
-      first = now - frame_tlast[$];
+      first = now - frame_tlast;
     end else begin
       first = 0;
       for (int stream = 1; stream < streams; stream++) begin
-        cycle(.tlast(1'b1), .new_frame(stream == 1), .what("earlier stream's tlast"));
+        cycle(.tlast(1'b1), .what("earlier stream's tlast"));
         idle(11);
       end
     end
+    stated_figure = figure;
+    drain_tail    = tail;
+    last_index    = length + 1;
+    if (next_tlast > last_index) last_index = next_tlast;
+    if (next_start > last_index) last_index = next_start;
+    if (extra_tlast > last_index) last_index = extra_tlast;
+    if ((late_write || end_reset == 1) && last_index < length + 2) last_index = length + 2;
+
+    for (longint index = first; index <= last_index; index++) begin
+      logic        tlast;
+      logic        start;
+      int          done;
+      logic        read;
+      logic        write;
+      logic [11:0] addr;
+      logic [3:0]  strb;
+      string       what;
+
+      tlast     = 1'b0;
+      start     = 1'b0;
+      done      = -1;
+      read      = $urandom_range(0, 99) < read_percent;
+      write     = 1'b0;
+      addr      = random_address();
+      strb      = 4'hF;
+      what      = "random read";
+
+      if (index == 0 && !continued) begin
+        tlast     = 1'b1;
+        read      = 1'b1;
+        addr      = STATUS;
+        what      = "tlast handshake";
+      end
+      if (index == 2 && !continued) begin
+        start = 1'b1;
+        read  = 1'b1;
+        addr  = FRAMES;
+        what  = "drain start";
+      end
+      if (index >= 100 && index < 350 && (index - 100) % 50 == 0 && index <= length) begin
+        done  = int'((index - 100) / 50);
+        read  = 1'b1;
+        addr  = ERASED_LAST;
+        what  = "burst end";
+      end
+      if (index == clear_at) begin
+        read  = 1'b0;
+        write = 1'b1;
+        addr  = DRAIN_MAX;
+        strb  = 4'b0010;
+        what  = "clear during the drain";
+      end
+      if (next_tlast >= 0 && index <= next_tlast && index > next_tlast - 12 * next_streams
+          && (next_tlast - index) % 12 == 0) begin
+        tlast     = 1'b1;
+        what      = (index == next_tlast) ? "next frame's last tlast" : "next frame's earlier tlast";
+      end
+      if (index == next_start) begin
+        start = 1'b1;
+      end
+      if (index == extra_tlast) begin
+        tlast = 1'b1;
+        what  = "tlast after the frame_end cycle";
+      end
+      if (index == length + 1) begin
+        done  = 5;
+        read  = !end_write;
+        write = end_write;
+        addr  = end_write ? DRAIN_MAX : end_read;
+        strb  = 4'b0100;
+        what  = "setting cycle";
+        if (end_reset == 0) begin
+          core_reset(2);
+          return;
+        end
+      end
+      if (index == length + 2) begin
+        if (end_reset == 1) begin
+          core_reset(2);
+          return;
+        end
+        if (late_write) begin
+          read  = 1'b0;
+          write = 1'b1;
+          addr  = DRAIN_MAX;
+          strb  = 4'b0001;
+          what  = "write one cycle after the setting cycle";
+        end
+      end
 
-    for (longint index = first; index <= length + 1; index++) begin
-      if (index == 0) begin
-        cycle(.tlast(1'b1), .new_frame(streams == 1), .read(1'b1), .addr(STATUS),
-              .what("tlast handshake"));
-      end else if (index == 2 && !continued) begin
-        cycle(.start(1'b1), .read(1'b1), .addr(FRAMES), .what("drain start"));
-      end else if (index >= 100 && index < 350 && (index - 100) % 50 == 0) begin
-        cycle(.done(int'((index - 100) / 50)), .erased(erased[(index - 100) / 50]),
-              .read(1'b1), .addr(ERASED_LAST), .what("burst end"));
-      end else if (index == clear_at) begin
-        write_register(DRAIN_MAX, 4'b0010, "clear during the drain");
-      end else if (index == load_at) begin
+      if (index == load_at) begin
         // the count is loaded directly, standing for a drain that has already run that long,
         // because figures near 2^32 cycles are beyond a simulation
         // drain_long follows the count, so it is loaded with it
@@ -300,39 +416,40 @@ module drain_window_tb;
         #1;
         release u_regs.drain_count;
         release u_regs.drain_long;
-        frame_tlast[$] = now - load_count - 1;
+        count_origin = now - load_count - 1;
+        frame_tlast  = now - load_count - 1;
         cycle(.read(1'b1), .addr(DRAIN_MAX), .what("loaded count"));
         index = load_count + 1;
-      end else if (index == length && next_start == 1) begin
-        cycle(.tlast(1'b1), .read(1'b1), .addr(DRAIN_MAX), .what("next tlast in the last-beat cycle"));
-      end else if (index == length + 1) begin
-        cycle(.done(5), .erased(erased[5]), .tlast(next_start == 2), .start(next_start != 0),
-              .read(!end_write), .addr(end_write ? DRAIN_MAX : end_read), .write(end_write),
-              .strb(4'b0100), .what("setting cycle"));
       end else begin
-        cycle(.read($urandom_range(0, 99) < read_percent), .addr(random_address()));
+        cycle(.tlast(tlast), .start(start), .done(done),
+              .erased((done >= 0) ? erased[done] : 1'b0), .read(read), .addr(addr),
+              .write(write), .strb(strb), .what(what));
       end
     end
 
+    stated_figure = -1;
     read_register(STATUS, "cycle after the setting edge");
     read_register(DRAIN_MAX, "after the drain");
     read_register(ERASED_LAST, "after the drain");
   endtask
 
   task automatic core_reset(input int cycles);
-    tlast_seen   = 1'b0;
-    drain_start  = 1'b0;
-    carrier_done = '0;
-    core_access  = 1'b0;
-    core_write   = 1'b0;
-    drain_active = 1'b0;
-    rst_n        = 1'b0;
+    tlast_seen    = 1'b0;
+    drain_start   = 1'b0;
+    carrier_done  = '0;
+    core_access   = 1'b0;
+    core_write    = 1'b0;
+    drain_active  = 1'b0;
+    drain_running = 1'b0;
+    active_tail   = 0;
+    rst_n         = 1'b0;
 
     model_drain_max   = 0;
     model_frames      = '0;
     model_erased_last = '0;
     drain_bits        = '0;
-    frame_tlast.delete();
+    restart_pending   = 1'b0;
+    stated_figure     = -1;
 
     #1;
     check_irq("as the reset asserts", 1'b0);
@@ -344,6 +461,7 @@ module drain_window_tb;
     end
     #1;
     rst_n = 1'b1;
+    count_origin = now - 1;
   endtask
 
   // the first reset is asserted after time 0, so that its edge reaches the flops
@@ -370,10 +488,10 @@ module drain_window_tb;
     idle(20);
 
     phase = "drain of 2,000 cycles";
-    drain(2000, 6'b000101);
+    drain(2000, 6'b000101, .figure(2000));
 
     phase = "drain of 2,001 cycles";
-    drain(2001, 6'b100010);
+    drain(2001, 6'b100010, .figure(2001));
 
     phase = "clear by a DRAIN_MAX write";
     idle(5);
@@ -404,26 +522,140 @@ module drain_window_tb;
 
     phase = "count from the frame's last tlast";
     write_register(DRAIN_MAX);
-    drain(2000, 6'b001100, .streams(12));
+    drain(2000, 6'b001100, .streams(12), .figure(2000));
     write_register(DRAIN_MAX);
-    drain(2001, 6'b010100, .streams(12));
+    drain(2001, 6'b010100, .streams(12), .figure(2001));
 
+    // the next frame's last tlast in the last beat's cycle overtakes the drain, whose whole figure
+    // stands; the next drain counts from that cycle, exactly
     phase = "drain starting in the last-beat cycle of a 2,001-cycle drain";
     write_register(DRAIN_MAX);
-    drain(2001, 6'b101010, .next_start(1));
+    drain(2001, 6'b101010, .next_tlast(2001), .next_start(2002), .figure(2001));
     read_register(FRAMES, "second drain running");
-    drain(1800, 6'b010101, .continued(1'b1), .clear_at(600));
+    drain(1800, 6'b010101, .continued(1'b1), .clear_at(600), .figure(1800));
 
     phase = "drain starting in the setting cycle of a 2,001-cycle drain";
     write_register(DRAIN_MAX);
-    drain(2001, 6'b100001, .next_start(2));
+    drain(2001, 6'b100001, .next_tlast(2002), .next_start(2002), .figure(2001));
     read_register(FRAMES, "second drain running");
-    drain(2300, 6'b011110, .continued(1'b1));
+    drain(2300, 6'b011110, .continued(1'b1), .figure(2300));
 
     phase = "drain starting in the setting cycle of a 2,000-cycle drain";
     write_register(DRAIN_MAX);
-    drain(2000, 6'b000011, .next_start(2));
-    drain(1999, 6'b110000, .continued(1'b1));
+    drain(2000, 6'b000011, .next_tlast(2001), .next_start(2001), .figure(2000));
+    drain(1999, 6'b110000, .continued(1'b1), .figure(1999));
+
+    // overtakes: the last beat 0, 1 and 2 cycles after the next frame's last tlast, whose drain
+    // then counts 0, 1 and 2 cycles short
+    phase = "last beat in the cycle of the next frame's last tlast";
+    write_register(DRAIN_MAX);
+    drain(2001, 6'b000110, .next_tlast(2001), .next_start(2005), .figure(2001));
+    drain(2001, 6'b011000, .continued(1'b1), .clear_at(800), .figure(2001));
+
+    phase = "last beat 1 cycle after the next frame's last tlast";
+    write_register(DRAIN_MAX);
+    drain(2001, 6'b100100, .next_tlast(2000), .next_start(2004), .figure(2001));
+    drain(2001, 6'b000001, .continued(1'b1), .clear_at(800), .figure(2000));
+
+    phase = "last beat 2 cycles after the next frame's last tlast";
+    write_register(DRAIN_MAX);
+    drain(2000, 6'b010010, .next_tlast(1998), .next_start(2003), .figure(2000));
+    drain(2002, 6'b101101, .continued(1'b1), .clear_at(800), .figure(2000));
+
+    phase = "last beat 2 cycles after the next frame's twelve tlasts";
+    write_register(DRAIN_MAX);
+    drain(2001, 6'b000000, .next_tlast(1999), .next_streams(12), .next_start(2004), .figure(2001));
+    drain(2003, 6'b110011, .continued(1'b1), .clear_at(900), .figure(2001));
+
+    phase = "long overtake from the first active cycle";
+    write_register(DRAIN_MAX);
+    drain(6200, 6'b001000, .next_tlast(3), .next_start(6204), .figure(6200));
+    read_register(DRAIN_MAX, "overtaken drain's whole figure");
+    drain(8198, 6'b000100, .continued(1'b1), .clear_at(6500), .figure(2001));
+
+    phase = "long overtake by twelve streams";
+    write_register(DRAIN_MAX);
+    drain(4000, 6'b100000, .next_tlast(600), .next_streams(12), .next_start(4003), .figure(4000));
+    drain(5400, 6'b000010, .continued(1'b1), .clear_at(4500), .figure(2000));
+
+    // 2,000 and 2,001 cycles with an overtake: the whole figure decides STATUS bit 2
+    phase = "overtaken drain of 2,000 cycles";
+    write_register(DRAIN_MAX);
+    drain(2000, 6'b010001, .next_tlast(1500), .next_start(2003), .figure(2000));
+    drain(2500, 6'b000000, .continued(1'b1), .clear_at(1000), .figure(2000));
+
+    phase = "overtaken drain of 2,001 cycles";
+    write_register(DRAIN_MAX);
+    drain(2001, 6'b100011, .next_tlast(1501), .next_start(2004), .figure(2001));
+    drain(2501, 6'b001001, .continued(1'b1), .clear_at(1000), .figure(2001));
+
+    // a write does not touch the count or the deferred restart
+    phase = "clear during an overtaken drain";
+    write_register(DRAIN_MAX);
+    drain(2001, 6'b000011, .next_tlast(1000), .next_start(2005), .clear_at(1500), .figure(2001));
+    drain(2401, 6'b011000, .continued(1'b1), .clear_at(1600), .figure(1400));
+
+    phase = "clear that meets the end of an overtaken drain";
+    write_register(DRAIN_MAX);
+    drain(2001, 6'b111000, .next_tlast(1996), .next_start(2005), .end_write(1'b1), .figure(2001));
+    drain(2500, 6'b000111, .continued(1'b1), .clear_at(700), .figure(2495));
+
+    phase = "clear one cycle after the end of an overtaken drain";
+    write_register(DRAIN_MAX);
+    drain(2001, 6'b010110, .next_tlast(1990), .next_start(2006), .late_write(1'b1), .figure(2001));
+    drain(1995, 6'b101001, .continued(1'b1), .figure(1984));
+
+    // a tlast in the frame_end cycle restarts the count at once, loading 0, deferred or not
+    phase = "tlast in the frame_end cycle";
+    write_register(DRAIN_MAX);
+    drain(2000, 6'b000101, .next_tlast(2001), .next_start(2004), .figure(2000));
+    drain(2001, 6'b100100, .continued(1'b1), .clear_at(500), .figure(2001));
+
+    phase = "tlast in the frame_end cycle of an overtaken drain";
+    write_register(DRAIN_MAX);
+    drain(2001, 6'b000000, .next_tlast(1700), .extra_tlast(2002), .next_start(2005), .figure(2001));
+    drain(2000, 6'b011011, .continued(1'b1), .clear_at(500), .figure(2000));
+
+    // the sequencer's writeback keeps STATUS bit 0 set after frame_end, but the drain no longer
+    // runs, so a tlast then restarts the count at once
+    phase = "tlast while STATUS bit 0 outlasts the drain";
+    write_register(DRAIN_MAX);
+    drain(2001, 6'b101000, .tail(6), .extra_tlast(2004), .next_start(2010), .figure(2001));
+    drain(2001, 6'b010000, .continued(1'b1), .clear_at(500), .figure(2001));
+
+    phase = "overtaken drain whose writeback outlasts it";
+    write_register(DRAIN_MAX);
+    drain(2001, 6'b001110, .next_tlast(1000), .tail(5), .extra_tlast(2003), .next_start(2009),
+          .figure(2001));
+    drain(2000, 6'b110001, .continued(1'b1), .clear_at(500), .figure(2000));
+
+    // a tlast in the drain_start cycle comes before the drain runs and restarts the count, and
+    // a drain with no tlast of its own counts on from it, since no deferred restart is left
+    phase = "tlast in the drain-start cycle after an overtaken drain";
+    write_register(DRAIN_MAX);
+    drain(2001, 6'b000001, .next_tlast(1200), .next_start(2004), .extra_tlast(2004), .figure(2001));
+    drain(2100, 6'b001100, .continued(1'b1), .next_start(2104), .clear_at(1500), .figure(2100));
+    drain(2500, 6'b100010, .continued(1'b1), .clear_at(2300), .figure(2500));
+
+    // a core reset at the edge that ends an overtaken drain, or one cycle later, clears
+    // DRAIN_MAX, STATUS bit 2 and the deferred restart
+    phase = "core reset at the end of an overtaken drain";
+    write_register(DRAIN_MAX);
+    drain(2001, 6'b011000, .next_tlast(1998), .end_reset(0));
+    read_register(STATUS, "first cycle after reset");
+    read_register(DRAIN_MAX, "second cycle after reset");
+    idle(30);
+    drain(300, 6'b100001, .next_tlast(2), .next_start(306), .figure(298));
+    drain(900, 6'b000110, .continued(1'b1), .figure(900));
+
+    phase = "core reset one cycle after the end of an overtaken drain";
+    write_register(DRAIN_MAX);
+    drain(2001, 6'b110000, .next_tlast(1999), .end_reset(1));
+    read_register(STATUS, "first cycle after reset");
+    read_register(DRAIN_MAX, "second cycle after reset");
+    idle(30);
+    drain(2001, 6'b000011, .next_tlast(2), .next_start(2007), .figure(1999));
+    drain(2400, 6'b101000, .continued(1'b1), .clear_at(2100), .figure(2400));
 
     phase = "DRAIN_MAX of 2,048 cycles";
     write_register(DRAIN_MAX);
@@ -478,7 +710,9 @@ module drain_window_tb;
     idle(10);
 
     $display("drain_window: %0d cycles", now);
-    $display("drain_window: %0d checks failed in the listed miss (%s)", listed, LISTED_PHASE);
+    foreach (phase_failed[name]) begin
+      $display("drain_window: %0d checks failed in phase \"%s\"", phase_failed[name], name);
+    end
     $display("drain_window: %0d passed, %0d failed", passed, failed);
     $finish;
   end
diff --git a/tests/unit/eq/eq_tb.sv b/tests/unit/eq/eq_tb.sv
index 01c5071..0fc5beb 100644
--- a/tests/unit/eq/eq_tb.sv
+++ b/tests/unit/eq/eq_tb.sv
@@ -21,6 +21,7 @@ module eq_tb;
   logic [5:0]       corr_ue;
   logic [5:0]       burst_done;
   logic             drain_active;
+  logic             drain_running;
   logic [5:0]       taps_valid;
   logic [5:0]       wr_en;
   logic [5:0]       wr_soon;
@@ -70,6 +71,7 @@ module eq_tb;
     .corr_ue        (corr_ue),
     .burst_done     (burst_done),
     .drain_active   (drain_active),
+    .drain_running  (drain_running),
     .taps_valid     (taps_valid),
     .wr_en          (wr_en),
     .wr_soon        (wr_soon),
@@ -135,14 +137,14 @@ module eq_tb;
   // vectors
   logic [63:0] state_initial [64];
   logic [63:0] state_final [64];
-  logic [40:0] buffer_words [2 * 6 * 512];
-  logic [63:0] timing_words [12];
-  logic [29:0] flag_words [2];
+  logic [40:0] buffer_words [3 * 6 * 512];
+  logic [63:0] timing_words [18];
+  logic [29:0] flag_words [3];
   logic [28:0] beat_words [4096];
   logic [25:0] y_words [4096];
   logic [10:0] event_words [16];
-  logic [5:0]  taps_valid_words [2];
-  logic [31:0] count_words [6];
+  logic [5:0]  taps_valid_words [3];
+  logic [31:0] count_words [9];
 
   // buffer ports: macro, capture and decode stages, the last two frozen by eng_hold
   logic [40:0] buffer_mem [6][512];
@@ -204,6 +206,9 @@ module eq_tb;
   int cycle = 0;
   int write_stalls = 0;
   int ready_stalls = 0;
+  logic drain_ended = 1'b0;
+  int running_checks = 0;
+  int writeback_tail = 0;
 
   task automatic fail(input string text);
     failed++;
@@ -240,6 +245,25 @@ module eq_tb;
       beat_index <= beat_index + 1;
     end
 
+    // drain_running is 1 from the first cycle of drain_active through the frame_end cycle
+    // (burst_done[5]), while drain_active can stay 1 through carrier 5's writeback
+    if (rst_n) begin
+      if (drain_running !== (drain_active && !drain_ended)) begin
+        fail($sformatf("drain_running %b with drain_active %b, frame_end %s", drain_running, drain_active,
+                       drain_ended ? "passed" : "not yet"));
+      end else begin
+        running_checks++;
+      end
+      if (drain_active && drain_ended) begin
+        writeback_tail <= writeback_tail + 1;
+      end
+      if (burst_done[5]) begin
+        drain_ended <= 1'b1;
+      end else if (!drain_active) begin
+        drain_ended <= 1'b0;
+      end
+    end
+
     if (seq_ev_valid) begin
       if ({seq_ev_code, seq_ev_carrier} !== event_words[event_index] || seq_ev_class != 2'd2) begin
         fail($sformatf("event code %h carrier %0d, expected %h", seq_ev_code, seq_ev_carrier, event_words[event_index]));
@@ -319,6 +343,7 @@ module eq_tb;
     $readmemh({folder, "state_final.hex"}, state_final);
     $readmemh({folder, "buffers0.hex"}, buffer_words, 0, 3071);
     $readmemh({folder, "buffers1.hex"}, buffer_words, 3072, 6143);
+    $readmemh({folder, "buffers2.hex"}, buffer_words, 6144, 9215);
     $readmemh({folder, "timing.hex"}, timing_words);
     $readmemh({folder, "flags.hex"}, flag_words);
     $readmemh({folder, "beats.hex"}, beat_words);
@@ -383,6 +408,20 @@ module eq_tb;
       fail($sformatf("drain 1 gave %0d beats, %0d ys, %0d events in all", beat_index, y_index, event_index));
     end
 
+    // third drain with every carrier written back and no back-pressure, so that carrier 5's last
+    // beat leaves during its writeback
+    stalls_on = 1'b0;
+    drain(2);
+    beats_expected += count_words[6];
+    ys_expected += count_words[7];
+    events_expected += count_words[8];
+    if (beat_index != beats_expected || y_index != ys_expected || event_index != events_expected) begin
+      fail($sformatf("drain 2 gave %0d beats, %0d ys, %0d events in all", beat_index, y_index, event_index));
+    end
+    if (writeback_tail == 0) begin
+      fail("no drain took its last beat before the sequencer's writeback ended");
+    end
+
     for (int a = 0; a < 64; a++) begin
       if (state_mem[a] !== state_final[a]) begin
         fail($sformatf("state word %0d is %h, expected %h", a, state_mem[a], state_final[a]));
@@ -392,6 +431,8 @@ module eq_tb;
 
     $display("eq_tb: FF_TAPS %0d, %0d beats and %0d slicer values checked, %0d write stalls, %0d output stalls",
              FF_TAPS, beat_index, y_index, write_stalls, ready_stalls);
+    $display("eq_tb: drain_running checked in %0d cycles, %0d of them after frame_end with drain_active still 1",
+             running_checks, writeback_tail);
     $display("eq_tb: %0d passed, %0d failed", passed, failed);
     $finish;
   end
diff --git a/tests/unit/eq/gen_vectors.py b/tests/unit/eq/gen_vectors.py
index 84ffe5a..1679026 100644
--- a/tests/unit/eq/gen_vectors.py
+++ b/tests/unit/eq/gen_vectors.py
@@ -1,11 +1,12 @@
 #!/usr/bin/env python3
 """Vectors for the engine testbench (tests/unit/eq/eq_tb.sv), made with the reference model.
 
-Two frames of six carriers go through the model's slice. The first drain starts from a random
+Three frames of six carriers go through the model's slice. The first drain starts from a random
 state memory with no valid taps and covers timing offsets of +1, +5 and -7 half symbols, a
 framing error, an uncorrectable word read by the engine and a carrier without timing. The
 second drain starts from the taps written back by the first and covers an overrun before the
-drain, an overrun during the passes and an uncorrectable correlator read.
+drain, an overrun during the passes and an uncorrectable correlator read. In the third every
+carrier is written back, so that carrier 5's last beat leaves before its writeback ends.
 """
 
 import math
@@ -32,7 +33,7 @@ PHASE_STEP = {0: 1, 1: 3, 2: -1, 3: -3}
 FRAMING, NO_TIMING = 0x10, 0x12
 
 # per frame: timing offset of each carrier in half symbols
-TIMINGS = ((1, 5, -7, 0, 0, 0), (1, 5, -7, 3, -2, 4))
+TIMINGS = ((1, 5, -7, 0, 0, 0), (1, 5, -7, 3, -2, 4), (-3, 2, 6, -5, 0, 7))
 
 
 def rrc(t, beta=0.35):
@@ -164,7 +165,7 @@ def build(ff_taps):
         if frame == 0:
             lengths = {6: 508}
             model.skip_correlation.add(5)
-        else:
+        elif frame == 1:
             overrun = {4}
             overrun_during = {2, 5}
         push_frame(model, frame_streams(timings, rng), lengths)
@@ -204,7 +205,7 @@ def build(ff_taps):
     folder.mkdir(parents=True, exist_ok=True)
     write(folder / "state_initial.hex", state_initial, 16)
     write(folder / "state_final.hex", model.state_ram, 16)
-    for frame in range(2):
+    for frame in range(len(TIMINGS)):
         write(folder / ("buffers%d.hex" % frame), out["buffers"][frame], 11)
     write(folder / "timing.hex", out["timing"], 16)
     write(folder / "flags.hex", out["flags"], 8)
diff --git a/tests/unit/erased_last/erased_last_tb.sv b/tests/unit/erased_last/erased_last_tb.sv
index e8f0e43..53d80a3 100644
--- a/tests/unit/erased_last/erased_last_tb.sv
+++ b/tests/unit/erased_last/erased_last_tb.sv
@@ -17,6 +17,7 @@ module erased_last_tb;
   logic            carrier_erased = 1'b0;
   logic            burst_erased;
   logic            frame_end;
+  logic            drain_running;
   logic            irq;
 
   // carrier 5's done pulse is the drain's end, as in the slice
@@ -25,6 +26,17 @@ module erased_last_tb;
 
   always #(CLK_HALF) clk = ~clk;
 
+  // the sequencer's drain_running, from the first cycle after drain_start through frame_end
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drain_running <= 1'b0;
+    end else if (drain_start) begin
+      drain_running <= 1'b1;
+    end else if (frame_end) begin
+      drain_running <= 1'b0;
+    end
+  end
+
   regs #(.FF_TAPS(2)) u_regs (
     .clk              (clk),
     .rst_n            (rst_n),
@@ -37,6 +49,7 @@ module erased_last_tb;
     .core_rdata       (core_rdata),
     .core_done        (core_done),
     .drain_active     (1'b0),
+    .drain_running    (drain_running),
     .corr_active      (1'b0),
     .taps_valid       (6'd0),
     .timing_valid     (6'd0),
diff --git a/tests/unit/err_bank/err_bank_tb.sv b/tests/unit/err_bank/err_bank_tb.sv
index e8661e7..28dbc86 100644
--- a/tests/unit/err_bank/err_bank_tb.sv
+++ b/tests/unit/err_bank/err_bank_tb.sv
@@ -16,6 +16,7 @@ module err_bank_tb;
   logic [31:0]     core_rdata;
   logic            core_done;
   logic            drain_active;
+  logic            drain_running;
   logic            corr_active;
   logic [5:0]      taps_valid;
   logic [5:0]      timing_valid;
@@ -44,6 +45,17 @@ module err_bank_tb;
   assign carrier_done   = {frame_end, 5'd0};
   assign carrier_erased = burst_erased;
 
+  // the sequencer's drain_running, from the first cycle after drain_start through frame_end
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drain_running <= 1'b0;
+    end else if (drain_start) begin
+      drain_running <= 1'b1;
+    end else if (frame_end) begin
+      drain_running <= 1'b0;
+    end
+  end
+
   regs #(.FF_TAPS(3)) u_regs (
     .clk              (clk),
     .rst_n            (rst_n),
@@ -56,6 +68,7 @@ module err_bank_tb;
     .core_rdata       (core_rdata),
     .core_done        (core_done),
     .drain_active     (drain_active),
+    .drain_running    (drain_running),
     .corr_active      (corr_active),
     .taps_valid       (taps_valid),
     .timing_valid     (timing_valid),
diff --git a/tests/unit/err_bank/gen_vectors.py b/tests/unit/err_bank/gen_vectors.py
index c9f74b1..beafe7f 100644
--- a/tests/unit/err_bank/gen_vectors.py
+++ b/tests/unit/err_bank/gen_vectors.py
@@ -10,7 +10,7 @@ sys.path.insert(0, str(ROOT))
 from model.weser_model import (CE, UED, UEC, CORRECTED, UNCORR_CORR, UNCORR_ENGINE, FRAMING,
                                OVERRUN, NO_TIMING, READER_ENGINE, READER_CORRELATOR,
                                READER_WRITER, READER_SEQUENCER, QUEUE_DEPTH, RECORDS, ID_VALUE,
-                               DRAIN_WINDOW, Slice, _empty_record)
+                               DRAIN_WINDOW, DrainCount, Slice, _empty_record)
 
 OUTPUT = ROOT / "tests" / "cases" / "unit_err_bank" / "vectors.hex"
 FF_TAPS = 3
@@ -34,7 +34,7 @@ class Bench:
         self.slice = Slice(FF_TAPS)
         self.cycle = 0
         self.erased = 0
-        self.drain_count = 0
+        self.count = DrainCount()
         self.drain_max = 0
         self.erased_last = 0
         self.status_in = 0
@@ -193,17 +193,17 @@ class Bench:
         # general registers
         clear_max = (access is not None and access[0] and access[3] != 0
                      and access[1] >> 2 == 0x005)
-        if fields["frame_end"] and (clear_max or self.drain_count > self.drain_max):
-            self.drain_max = self.drain_count
+        figure = self.count.last_beat(self.cycle - 1) if fields["frame_end"] else 0
+        if fields["frame_end"] and (clear_max or figure > self.drain_max):
+            self.drain_max = figure
         elif clear_max:
             self.drain_max = 0
         if fields["frame_end"]:
             self.erased_last = ((s.frames & 0xFFFF) << 16) | (fields["burst_erased"] << 5)
         if fields["tlast_seen"]:
-            self.drain_count = 0
-        elif self.drain_count != 0xFFFFFFFF:
-            self.drain_count += 1
+            self.count.tlast(self.cycle)
         if fields["drain_start"]:
+            self.count.start(self.cycle)
             s.frames = (s.frames + 1) & 0xFFFFFFFF
         if fields["burst_erased"]:
             self.erased = (self.erased + 1) & 0xFFFFFFFF
@@ -220,7 +220,7 @@ class Bench:
         self.slice.reset()
         self.cycle = 0
         self.erased = 0
-        self.drain_count = 0
+        self.count.reset(0)
         self.drain_max = 0
         self.erased_last = 0
         self.stamps = [0] * RECORDS
@@ -272,6 +272,28 @@ def window_drain(b, figure, access=(0, 0x008, 0, 0)):
     b.read_reg(0x008)
 
 
+def overtaken_drain(b, figure, lead, next_figure):
+    """A drain of the given figure whose last beat came lead cycles after the next frame's last
+    tlast, then the next drain, next_figure cycles from that tlast, with DRAIN_MAX cleared as it
+    starts."""
+    b.step(tlast_seen=1)
+    b.step(drain_start=1)
+    b.step(repeat=figure - lead - 2, check_irq=False)
+    b.step(tlast_seen=1)
+    if lead:
+        b.step(repeat=lead, check_irq=False)
+    b.step(frame_end=1)
+    b.read_reg(0x008)
+    b.read_reg(0x014)
+    b.step(drain_start=1)
+    b.write_reg(0x014, 0x0)
+    b.step(repeat=next_figure - lead - 6, check_irq=False)
+    b.read_reg(0x008)
+    b.step(frame_end=1)
+    b.read_reg(0x008)
+    b.read_reg(0x014)
+
+
 def word_event(buffer, cls, addr, syndrome=0x45, reader=None):
     if reader is None:
         reader = READER_ENGINE if cls == UEC else READER_CORRELATOR if cls == UED else 0
@@ -294,8 +316,8 @@ def main():
     b.read_reg(0x000)
 
     # frame counter and a first drain figure
-    b.step(drain_start=1)
     b.step(tlast_seen=1)
+    b.step(drain_start=1)
     b.idle(37)
     b.step(frame_end=1, burst_erased=1)
     b.idle(2)
@@ -329,10 +351,12 @@ def main():
     b.idle(2)
 
     # carrier events: overrun and framing of one carrier are kept apart, a repeat merges
-    b.step(writer=4, drain_start=1)
+    # the drain runs from a tlast in its start cycle, so that its figure stays short
+    b.step(writer=4, drain_start=1, tlast_seen=1)
     b.step(sequencer=(FRAMING, 4))
     b.step(sequencer=(FRAMING, 4))
-    b.idle(4)
+    b.step(frame_end=1)
+    b.idle(3)
     b.dump_records()
 
     # bank full: a CE is lost, a UEC replaces the CE record, the next UEC the first UED
@@ -390,10 +414,11 @@ def main():
     b.write_reg(0x018, 0x0)
     b.idle(2)
     b.step(buffers=[word_event(n, UED, 0x100 + n, n) for n in range(6)], writer=3,
-           sequencer=(NO_TIMING, 5), drain_start=1)
+           sequencer=(NO_TIMING, 5), drain_start=1, tlast_seen=1)
     b.step(buffers=[word_event(5, UEC, 0x0F0)])
     b.step(buffers=[word_event(4, UEC, 0x0F1), word_event(2, UEC, 0x0F2)])
-    b.idle(6)
+    b.step(frame_end=1)
+    b.idle(5)
     b.dump_records()
 
     # a register access delays logging, so a read shows the bank before the event and a clear
@@ -504,6 +529,12 @@ def main():
     b.write_reg(0x014, 0x0)
     b.idle(2)
 
+    # overtaken drains keep their whole figure, and the next drain counts from the last beat
+    for figure, lead, next_figure in ((2001, 0, 2001), (2001, 1, 2001), (2000, 2, 2002), (3000, 2990, 5000)):
+        overtaken_drain(b, figure, lead, next_figure)
+    b.write_reg(0x014, 0x0)
+    b.idle(2)
+
     # random traffic with register reads in between
     for _ in range(400):
         buffers = []
