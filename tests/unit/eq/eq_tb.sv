`timescale 1ns/1ps

module eq_tb;

  parameter int FF_TAPS = 3;

  localparam int WRITE_PERCENT = 8;
  localparam int READY_PERCENT = 70;
  localparam int WATCHDOG = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = ~clk;

  // engine and demapper
  logic             drain_start;
  logic [5:0]       framing_error;
  logic [5:0]       overrun_erase;
  logic [5:0]       timing_valid;
  logic [5:0]       corr_ue;
  logic [5:0]       burst_done;
  logic             drain_active;
  logic [5:0]       taps_valid;
  logic [5:0]       wr_en;
  logic [5:0]       wr_soon;
  logic [5:0][39:0] rd_data;
  logic [5:0]       rd_ue;
  logic [5:0]       eng_rd_en;
  logic [8:0]       eng_rd_addr;
  logic             eng_hold;
  logic [63:0]      sr_rdata;
  logic             sr_cs;
  logic             sr_we;
  logic [5:0]       sr_addr;
  logic [63:0]      sr_wdata;
  logic             demap_ready;
  logic             y_valid;
  logic [11:0]      y_i;
  logic [11:0]      y_q;
  logic             beat_emit;
  logic [7:0]       beat_symbol;
  logic [2:0]       beat_carrier;
  logic             beat_last;
  logic             beat_erased;
  logic             beat_zero;
  logic             seq_ev_valid;
  logic [1:0]       seq_ev_class;
  logic [7:0]       seq_ev_code;
  logic [2:0]       seq_ev_carrier;
  logic [15:0]      m_axis_tdata;
  logic [11:0]      m_axis_tuser;
  logic             m_axis_tlast;
  logic             m_axis_tvalid;
  logic             m_axis_tready;
  logic             last_accepted;
  logic [2:0]       last_accepted_carrier;
  logic             last_accepted_erased;

  eq #(
    .FF_TAPS (FF_TAPS)
  ) u_eq (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .drain_start    (drain_start),
    .framing_error  (framing_error),
    .overrun_erase  (overrun_erase),
    .timing_valid   (timing_valid),
    .corr_ue        (corr_ue),
    .burst_done     (burst_done),
    .drain_active   (drain_active),
    .taps_valid     (taps_valid),
    .wr_en          (wr_en),
    .wr_soon        (wr_soon),
    .rd_data        (rd_data),
    .rd_ue          (rd_ue),
    .eng_rd_en      (eng_rd_en),
    .eng_rd_addr    (eng_rd_addr),
    .eng_hold       (eng_hold),
    .sr_rdata       (sr_rdata),
    .sr_cs          (sr_cs),
    .sr_we          (sr_we),
    .sr_addr        (sr_addr),
    .sr_wdata       (sr_wdata),
    .corr_sr_we     (1'b0),
    .corr_sr_addr   (6'd0),
    .corr_sr_wdata  (64'd0),
    .demap_ready    (demap_ready),
    .y_valid        (y_valid),
    .y_i            (y_i),
    .y_q            (y_q),
    .beat_emit      (beat_emit),
    .beat_symbol    (beat_symbol),
    .beat_carrier   (beat_carrier),
    .beat_last      (beat_last),
    .beat_erased    (beat_erased),
    .beat_zero      (beat_zero),
    .seq_ev_valid   (seq_ev_valid),
    .seq_ev_class   (seq_ev_class),
    .seq_ev_code    (seq_ev_code),
    .seq_ev_carrier (seq_ev_carrier)
  );

  demap u_demap (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .y_valid               (y_valid),
    .y_i                   (y_i),
    .y_q                   (y_q),
    .beat_emit             (beat_emit),
    .beat_symbol           (beat_symbol),
    .beat_carrier          (beat_carrier),
    .beat_last             (beat_last),
    .beat_erased           (beat_erased),
    .beat_zero             (beat_zero),
    .demap_ready           (demap_ready),
    .m_axis_tdata          (m_axis_tdata),
    .m_axis_tuser          (m_axis_tuser),
    .m_axis_tlast          (m_axis_tlast),
    .m_axis_tvalid         (m_axis_tvalid),
    .m_axis_tready         (m_axis_tready),
    .last_accepted         (last_accepted),
    .last_accepted_carrier (last_accepted_carrier),
    .last_accepted_erased  (last_accepted_erased)
  );

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      burst_done[c] = last_accepted && (last_accepted_carrier == 3'(c));
    end
  end

  // vectors
  logic [63:0] state_initial [64];
  logic [63:0] state_final [64];
  logic [40:0] buffer_words [2 * 6 * 512];
  logic [63:0] timing_words [12];
  logic [29:0] flag_words [2];
  logic [28:0] beat_words [4096];
  logic [25:0] y_words [4096];
  logic [10:0] event_words [16];
  logic [5:0]  taps_valid_words [2];
  logic [31:0] count_words [6];

  // buffer ports: macro, capture and decode stages, the last two frozen by eng_hold
  logic [40:0] buffer_mem [6][512];
  logic [40:0] macro_q [6];
  logic [40:0] capture_q [6];
  logic [40:0] decode_q [6];

  always @(posedge clk) begin
    for (int b = 0; b < 6; b++) begin
      if (eng_rd_en[b] && !wr_en[b]) begin
        macro_q[b] <= buffer_mem[b][eng_rd_addr];
      end
      if (!eng_hold) begin
        capture_q[b] <= macro_q[b];
        decode_q[b] <= capture_q[b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      rd_data[b] = decode_q[b][39:0];
      rd_ue[b] = decode_q[b][40];
    end
  end

  // state memory
  logic [63:0] state_mem [64];

  always @(posedge clk) begin
    if (sr_cs) begin
      if (sr_we) begin
        state_mem[sr_addr] <= sr_wdata;
      end else begin
        sr_rdata <= state_mem[sr_addr];
      end
    end
  end

  // writes that take the buffer ports, and output back-pressure
  logic stalls_on = 1'b0;

  always @(posedge clk) begin
    wr_en <= wr_soon;
    if (stalls_on && ($urandom % 100) < WRITE_PERCENT) begin
      wr_soon <= 6'b1 << ($urandom % 6);
    end else begin
      wr_soon <= 6'd0;
    end
    m_axis_tready <= !stalls_on || (($urandom % 100) < READY_PERCENT);
  end

  // checks
  int passed = 0;
  int failed = 0;
  int beat_index = 0;
  int y_index = 0;
  int event_index = 0;
  int cycle = 0;
  int write_stalls = 0;
  int ready_stalls = 0;

  task automatic fail(input string text);
    failed++;
    $error("%0t: %s", $realtime, text);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (drain_active && u_eq.u_sequencer.write_stall_q) begin
      write_stalls <= write_stalls + 1;
    end
    if (drain_active && !demap_ready) begin
      ready_stalls <= ready_stalls + 1;
    end

    if (y_valid && !beat_zero) begin
      if ({u_eq.u_ring.loop_decision, y_q, y_i} !== y_words[y_index]) begin
        fail($sformatf("y %0d of carrier %0d: d %b y (%0d, %0d), expected d %b y (%0d, %0d)", y_index, beat_carrier,
                       u_eq.u_ring.loop_decision, $signed(y_i), $signed(y_q), y_words[y_index][25:24],
                       $signed(y_words[y_index][11:0]), $signed(y_words[y_index][23:12])));
      end else begin
        passed++;
      end
      y_index <= y_index + 1;
    end

    if (m_axis_tvalid && m_axis_tready) begin
      if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== beat_words[beat_index]) begin
        fail($sformatf("beat %0d: last %b user %h data %h, expected %h", beat_index, m_axis_tlast, m_axis_tuser,
                       m_axis_tdata, beat_words[beat_index]));
      end else begin
        passed++;
      end
      beat_index <= beat_index + 1;
    end

    if (seq_ev_valid) begin
      if ({seq_ev_code, seq_ev_carrier} !== event_words[event_index] || seq_ev_class != 2'd2) begin
        fail($sformatf("event code %h carrier %0d, expected %h", seq_ev_code, seq_ev_carrier, event_words[event_index]));
      end else begin
        passed++;
      end
      event_index <= event_index + 1;
    end
  end

  // flags that their owners clear at the end of a burst
  logic [5:0] overrun_during;

  always @(posedge clk) begin
    for (int c = 0; c < 6; c++) begin
      if (burst_done[c]) begin
        overrun_erase[c] <= 1'b0;
        timing_valid[c] <= 1'b0;
        corr_ue[c] <= 1'b0;
      end else if (overrun_during[c] && y_valid && beat_carrier == 3'(c) && beat_symbol == 8'd200) begin
        overrun_erase[c] <= 1'b1;
      end
    end
  end

  // cycles per carrier, from the engine's own carrier register
  int carrier_start;
  int carrier_cycles [6];

  task automatic drain(input int frame);
    logic [29:0] flags;
    flags = flag_words[frame];
    for (int b = 0; b < 6; b++) begin
      for (int a = 0; a < 512; a++) begin
        buffer_mem[b][a] = buffer_words[(6 * frame + b) * 512 + a];
      end
    end
    for (int c = 0; c < 6; c++) begin
      state_mem[8 * c] = timing_words[6 * frame + c];
    end
    @(negedge clk);
    framing_error = flags[5:0];
    overrun_erase = flags[11:6];
    timing_valid = flags[17:12];
    corr_ue = flags[23:18];
    overrun_during = flags[29:24];
    drain_start = 1'b1;
    @(negedge clk);
    drain_start = 1'b0;
    carrier_start = cycle;
    for (int c = 0; c < 6; c++) begin
      while (u_eq.u_sequencer.carrier_q == 3'(c) && u_eq.u_sequencer.state_q != u_eq.u_sequencer.FINISH) begin
        @(negedge clk);
      end
      carrier_cycles[c] = cycle - carrier_start;
      carrier_start = cycle;
    end
    while (drain_active) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    if (taps_valid !== taps_valid_words[frame]) begin
      fail($sformatf("taps_valid %b after drain %0d, expected %b", taps_valid, frame, taps_valid_words[frame]));
    end else begin
      passed++;
    end
  endtask

  string folder;
  int    beats_expected;
  int    ys_expected;
  int    events_expected;

  initial begin
    folder = $sformatf("tests/cases/unit_eq/ff%0d/", FF_TAPS);
    $readmemh({folder, "state_initial.hex"}, state_initial);
    $readmemh({folder, "state_final.hex"}, state_final);
    $readmemh({folder, "buffers0.hex"}, buffer_words, 0, 3071);
    $readmemh({folder, "buffers1.hex"}, buffer_words, 3072, 6143);
    $readmemh({folder, "timing.hex"}, timing_words);
    $readmemh({folder, "flags.hex"}, flag_words);
    $readmemh({folder, "beats.hex"}, beat_words);
    $readmemh({folder, "ys.hex"}, y_words);
    $readmemh({folder, "events.hex"}, event_words);
    $readmemh({folder, "taps_valid.hex"}, taps_valid_words);
    $readmemh({folder, "counts.hex"}, count_words);

    for (int a = 0; a < 64; a++) begin
      state_mem[a] = state_initial[a];
    end
    for (int b = 0; b < 6; b++) begin
      macro_q[b] = '0;
      capture_q[b] = '0;
      decode_q[b] = '0;
    end
    drain_start = 1'b0;
    framing_error = '0;
    overrun_erase = '0;
    timing_valid = '0;
    corr_ue = '0;
    overrun_during = '0;
    wr_en = '0;
    wr_soon = '0;
    m_axis_tready = 1'b1;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // first drain without stalls, for the cycle count
    drain(0);
    for (int c = 0; c < 6; c++) begin
      int expected;
      if (c == 3 || c == 5) begin
        expected = 1;
      end else if (c == 4) begin
        expected = FF_TAPS + 5 + 2 * 131;
      end else begin
        expected = 2 * FF_TAPS + 269;
      end
      $display("eq_tb: FF_TAPS %0d carrier %0d took %0d cycles", FF_TAPS, c, carrier_cycles[c]);
      if (carrier_cycles[c] != expected) begin
        fail($sformatf("carrier %0d took %0d cycles, expected %0d", c, carrier_cycles[c], expected));
      end else begin
        passed++;
      end
    end
    beats_expected = count_words[0];
    ys_expected = count_words[1];
    events_expected = count_words[2];
    if (beat_index != beats_expected || y_index != ys_expected || event_index != events_expected) begin
      fail($sformatf("drain 0 gave %0d beats, %0d ys, %0d events", beat_index, y_index, event_index));
    end

    // second drain with write stalls and back-pressure
    stalls_on = 1'b1;
    drain(1);
    beats_expected += count_words[3];
    ys_expected += count_words[4];
    events_expected += count_words[5];
    if (beat_index != beats_expected || y_index != ys_expected || event_index != events_expected) begin
      fail($sformatf("drain 1 gave %0d beats, %0d ys, %0d events in all", beat_index, y_index, event_index));
    end

    for (int a = 0; a < 64; a++) begin
      if (state_mem[a] !== state_final[a]) begin
        fail($sformatf("state word %0d is %h, expected %h", a, state_mem[a], state_final[a]));
      end
    end
    passed++;

    $display("eq_tb: FF_TAPS %0d, %0d beats and %0d slicer values checked, %0d write stalls, %0d output stalls",
             FF_TAPS, beat_index, y_index, write_stalls, ready_stalls);
    $display("eq_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(WATCHDOG * 100);
    $error("eq_tb: watchdog");
    $display("eq_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
