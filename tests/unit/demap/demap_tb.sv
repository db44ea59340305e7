`timescale 1ns/1ps

module demap_tb;

  localparam int WATCHDOG_CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = ~clk;

  logic        y_valid;
  logic [11:0] y_i;
  logic [11:0] y_q;
  logic        beat_emit;
  logic [7:0]  beat_symbol;
  logic [2:0]  beat_carrier;
  logic        beat_last;
  logic        beat_erased;
  logic        beat_zero;
  logic        demap_ready;
  logic [15:0] m_axis_tdata;
  logic [11:0] m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        last_accepted;
  logic [2:0]  last_accepted_carrier;
  logic        last_accepted_erased;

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

  logic [38:0] input_words [1024];
  logic [28:0] beat_words [1024];
  logic [15:0] count_words [2];

  int passed = 0;
  int failed = 0;
  int input_index = 0;
  int beat_index = 0;
  int last_count = 0;
  int ready_drops = 0;
  int input_percent = 100;
  int ready_percent = 100;
  int cycle = 0;
  logic checking_rate = 1'b0;

  task automatic fail(input string text);
    failed++;
    $error("%0t: %s", $realtime, text);
  endtask

  // engine side: a value only while the demapper is ready, as the engine stalls otherwise
  always @(negedge clk) begin
    y_valid = 1'b0;
    if (rst_n && demap_ready && input_index < int'(count_words[0]) && ($urandom % 100) < input_percent) begin
      y_valid = 1'b1;
    end
    {beat_emit, beat_zero, beat_last, beat_erased, beat_carrier, beat_symbol, y_q, y_i} = input_words[input_index];
    m_axis_tready = ($urandom % 100) < ready_percent;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (y_valid) begin
      input_index <= input_index + 1;
    end
    if (checking_rate && !demap_ready) begin
      ready_drops <= ready_drops + 1;
    end
  end

  // output side
  logic [28:0] held_beat;
  logic        held;

  always @(posedge clk) begin
    if (held && (!m_axis_tvalid || {m_axis_tlast, m_axis_tuser, m_axis_tdata} !== held_beat)) begin
      fail("beat changed or withdrawn before it was accepted");
    end
    held <= m_axis_tvalid && !m_axis_tready;
    held_beat <= {m_axis_tlast, m_axis_tuser, m_axis_tdata};

    if (m_axis_tvalid && m_axis_tready) begin
      if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== beat_words[beat_index]) begin
        fail($sformatf("beat %0d: last %b user %h data %h, expected %h", beat_index, m_axis_tlast, m_axis_tuser,
                       m_axis_tdata, beat_words[beat_index]));
      end else begin
        passed++;
      end
      beat_index <= beat_index + 1;
    end

    if (last_accepted) begin
      last_count <= last_count + 1;
      if (last_accepted_carrier !== beat_words[beat_index - 1][26:24] ||
          last_accepted_erased !== beat_words[beat_index - 1][27] || !beat_words[beat_index - 1][28]) begin
        fail($sformatf("last_accepted for carrier %0d erased %b after beat %0d", last_accepted_carrier,
                       last_accepted_erased, beat_index - 1));
      end else begin
        passed++;
      end
    end
  end

  task automatic run_until_done();
    int limit;
    limit = cycle + WATCHDOG_CYCLES;
    while (beat_index < int'(count_words[1]) && cycle < limit) begin
      @(negedge clk);
    end
    repeat (3) @(negedge clk);
  endtask

  initial begin
    $readmemh("tests/cases/unit_demap/inputs.hex", input_words);
    $readmemh("tests/cases/unit_demap/beats.hex", beat_words);
    $readmemh("tests/cases/unit_demap/counts.hex", count_words);
    y_valid = 1'b0;
    m_axis_tready = 1'b0;
    held = 1'b0;

    // no output until reset has ended
    repeat (4) @(negedge clk);
    if (m_axis_tvalid !== 1'b0 || demap_ready !== 1'b0 || last_accepted !== 1'b0) begin
      fail("outputs active in reset");
    end
    rst_n = 1'b1;

    // one beat a cycle with the decoder always ready: the engine is never held
    input_percent = 100;
    ready_percent = 100;
    repeat (2) @(negedge clk);
    checking_rate = 1'b1;
    while (input_index < 300) begin
      @(negedge clk);
    end
    checking_rate = 1'b0;
    if (ready_drops != 0) begin
      fail($sformatf("demap_ready fell %0d times at full rate", ready_drops));
    end else begin
      passed++;
    end

    // random gaps on both sides, then long back-pressure
    input_percent = 60;
    ready_percent = 50;
    while (input_index < 500) begin
      @(negedge clk);
    end
    input_percent = 100;
    ready_percent = 3;
    while (input_index < 600) begin
      @(negedge clk);
    end
    ready_percent = 90;
    run_until_done();

    if (beat_index != int'(count_words[1]) || last_count != 4) begin
      fail($sformatf("%0d beats and %0d last beats accepted, expected %0d and 4", beat_index, last_count,
                     count_words[1]));
    end
    $display("demap_tb: %0d beats checked", beat_index);
    $display("demap_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
