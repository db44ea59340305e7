module slot_port_tb;

  localparam int MAX_WORDS = 512;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  // an edge on the reset, so that flops behind a stopped clock gate clear too
  initial begin
    #1;
    rst_n = 1'b0;
  end

  always #5 clk = ~clk;

  // writer, driven as the filter would
  logic        sample_valid = 1'b0;
  logic [3:0]  sample_stream = 4'd0;
  logic [8:0]  sample_index = 9'd0;
  logic [9:0]  sample_y_i = 10'd0;
  logic [9:0]  sample_y_q = 10'd0;
  logic [5:0]  writer_wr_en;
  logic [8:0]  writer_wr_addr;
  logic [63:0] writer_wr_data;
  logic [5:0]  writer_wr_soon;
  logic        drain_start;
  logic [5:0]  framing_error;
  logic [5:0]  window_ready;
  logic [5:0]  overrun_erase;
  logic        wr_ev_valid;
  logic [2:0]  wr_ev_carrier;

  slot_wr u_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .sample_valid  (sample_valid),
    .sample_stream (sample_stream),
    .sample_index  (sample_index),
    .sample_last   (1'b0),
    .sample_synced (1'b1),
    .sample_has_y  (1'b1),
    .sample_y_i    (sample_y_i),
    .sample_y_q    (sample_y_q),
    .burst_done    (6'd0),
    .corr_idle     (1'b1),
    .drain_active  (1'b0),
    .wr_en         (writer_wr_en),
    .wr_addr       (writer_wr_addr),
    .wr_data       (writer_wr_data),
    .wr_soon       (writer_wr_soon),
    .drain_start   (drain_start),
    .framing_error (framing_error),
    .window_ready  (window_ready),
    .overrun_erase (overrun_erase),
    .wr_ev_valid   (wr_ev_valid),
    .wr_ev_carrier (wr_ev_carrier)
  );

  // port under test, written by the writer or directly by the stall test
  logic        direct = 1'b0;
  logic        direct_wr_en = 1'b0;
  logic [8:0]  direct_wr_addr = 9'd0;
  logic        eng_rd_en = 1'b0;
  logic [8:0]  eng_rd_addr = 9'd0;
  logic        corr_rd_en = 1'b0;
  logic [8:0]  corr_rd_addr = 9'd0;
  logic        eng_hold = 1'b0;
  logic        corr_hold = 1'b0;
  logic [39:0] rd_data;
  logic        rd_valid;
  logic        rd_ue;
  logic        rd_ce;
  logic        rd_reader;
  logic [8:0]  rd_addr_out;
  logic        ev_valid;
  logic [1:0]  ev_class;
  logic [7:0]  ev_code;
  logic [8:0]  ev_addr;
  logic [6:0]  ev_syndrome;
  logic        ev_reader;
  logic [2:0]  ev_buffer;
  logic [2:0]  ev_carrier;

  slot_port #(.BUFFER(1)) u_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_clk     (clk),
    .test_mode    (1'b0),
    .wr_en        (direct ? direct_wr_en : writer_wr_en[1]),
    .wr_addr      (direct ? direct_wr_addr : writer_wr_addr),
    .wr_data      (direct ? 64'hFFFF_8000_0000_0000 : writer_wr_data),
    .eng_rd_en    (eng_rd_en),
    .eng_rd_addr  (eng_rd_addr),
    .corr_rd_en   (corr_rd_en),
    .corr_rd_addr (corr_rd_addr),
    .eng_hold     (eng_hold),
    .corr_hold    (corr_hold),
    .rd_data      (rd_data),
    .rd_valid     (rd_valid),
    .rd_ue        (rd_ue),
    .rd_ce        (rd_ce),
    .rd_reader    (rd_reader),
    .rd_addr_out  (rd_addr_out),
    .ev_valid     (ev_valid),
    .ev_class     (ev_class),
    .ev_code      (ev_code),
    .ev_addr      (ev_addr),
    .ev_syndrome  (ev_syndrome),
    .ev_reader    (ev_reader),
    .ev_buffer    (ev_buffer),
    .ev_carrier   (ev_carrier)
  );

  // vectors
  int          count;
  int          address [MAX_WORDS];
  logic [63:0] flip [MAX_WORDS];
  logic [46:0] encoded [MAX_WORDS];
  logic [39:0] expect_data [MAX_WORDS];
  int          expect_status [MAX_WORDS];
  logic [6:0]  expect_syndrome [MAX_WORDS];
  int          stream_of [MAX_WORDS];
  int          symbol_of [MAX_WORDS];
  logic [9:0]  y_even_i [MAX_WORDS];
  logic [9:0]  y_even_q [MAX_WORDS];
  logic [9:0]  y_odd_i [MAX_WORDS];
  logic [9:0]  y_odd_q [MAX_WORDS];
  int          errors = 0;
  int          checked_events = 0;

  task automatic load_vectors();
    int    file;
    string line;
    int    stream;
    int    symbol;
    int    fields;
    file = $fopen("tests/cases/unit_slot_port/words.txt", "r");
    if (file == 0)
      $fatal(1, "cannot open tests/cases/unit_slot_port/words.txt");
    count = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() < 4 || line.substr(0, 1) == "//")
        continue;
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h", stream, symbol,
                       y_even_i[count], y_even_q[count], y_odd_i[count], y_odd_q[count],
                       flip[count], encoded[count], expect_data[count], expect_status[count],
                       expect_syndrome[count]);
      if (fields != 11)
        $fatal(1, "bad vector line: %s", line);
      stream_of[count] = stream;
      symbol_of[count] = symbol;
      address[count] = 256 * ((stream >> 1) & 1) + symbol;
      count++;
    end
    $fclose(file);
  endtask

  task automatic fail(string text);
    errors++;
    $error("%s", text);
  endtask

  // a read and its decode, three cycles after the request
  task automatic check_read(int index, bit corr_reader);
    @(negedge clk);
    if (corr_reader) begin
      corr_rd_en = 1'b1;
      corr_rd_addr = 9'(address[index]);
    end else begin
      eng_rd_en = 1'b1;
      eng_rd_addr = 9'(address[index]);
    end
    @(negedge clk);
    corr_rd_en = 1'b0;
    eng_rd_en = 1'b0;
    @(negedge clk);
    if (rd_valid)
      fail("rd_valid after two cycles");
    @(negedge clk);
    if (!rd_valid || rd_addr_out != 9'(address[index]) || rd_reader != corr_reader)
      fail($sformatf("word %0d: no read result", index));
    if (rd_data != expect_data[index])
      fail($sformatf("word %0d: data %h, expected %h", index, rd_data, expect_data[index]));
    if (rd_ce != (expect_status[index] == 1) || rd_ue != (expect_status[index] == 2))
      fail($sformatf("word %0d: ce %b ue %b, expected status %0d", index, rd_ce, rd_ue,
                     expect_status[index]));
    if (ev_valid != (expect_status[index] != 0))
      fail($sformatf("word %0d: event %b", index, ev_valid));
    if (ev_valid) begin
      checked_events++;
      if (ev_syndrome != expect_syndrome[index] || ev_addr != 9'(address[index])
          || ev_reader != corr_reader || ev_buffer != 3'd1
          || ev_carrier != 3'(address[index] >> 8))
        fail($sformatf("word %0d: event fields", index));
      if (expect_status[index] == 1 && (ev_class != 2'd1 || ev_code != 8'h01))
        fail($sformatf("word %0d: corrected event class", index));
      if (expect_status[index] == 2 && corr_reader && (ev_class != 2'd2 || ev_code != 8'h02))
        fail($sformatf("word %0d: deferred event class", index));
      if (expect_status[index] == 2 && !corr_reader && (ev_class != 2'd3 || ev_code != 8'h03))
        fail($sformatf("word %0d: critical event class", index));
    end
    @(negedge clk);
    if (ev_valid)
      fail("event longer than one cycle");
  endtask

  // encode through the writer, flip in the macro, decode through each reader
  task automatic round_trip();
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      sample_valid = 1'b1;
      sample_stream = 4'(stream_of[index]);
      sample_index = 9'(2 * symbol_of[index] + 8);
      sample_y_i = y_even_i[index];
      sample_y_q = y_even_q[index];
      @(negedge clk);
      sample_valid = 1'b0;
      @(negedge clk);
      sample_valid = 1'b1;
      sample_index = 9'(2 * symbol_of[index] + 9);
      sample_y_i = y_odd_i[index];
      sample_y_q = y_odd_q[index];
      @(negedge clk);
      sample_valid = 1'b0;
      if (writer_wr_soon != 6'b000010)
        fail($sformatf("word %0d: wr_soon %b", index, writer_wr_soon));
      @(negedge clk);
      if (writer_wr_en != 6'b000010 || writer_wr_addr != 9'(address[index]))
        fail($sformatf("word %0d: write to %b at %0d", index, writer_wr_en, writer_wr_addr));
      if (writer_wr_data != {17'd0, encoded[index]})
        fail($sformatf("word %0d: encoded %h, expected %h", index, writer_wr_data,
                       encoded[index]));
      @(negedge clk);
      u_port.u_sram.u_macro.memory[address[index]] ^= flip[index];
      check_read(index, 1'(index % 2));
    end
  endtask

  // random stalls: reads of every word with write-over-read and reader holds
  int         history_valid [$];
  int         history_index [$];
  bit         soon_q = 1'b0;
  bit         extra_q = 1'b0;
  int         expected_events = 0;
  int         seen_events = 0;

  task automatic stall_run(bit corr_reader, int reads);
    int order [$];
    int issued = 0;
    int nonheld = 0;
    int tail;
    bit hold;
    int pick;
    for (int index = 0; index < count; index++)
      order.push_back(index);
    order.shuffle();
    history_valid.delete();
    history_index.delete();
    direct = 1'b1;
    tail = 0;
    while (tail < 4) begin
      @(negedge clk);
      // write one cycle after its wr_soon, the reader holds in that cycle
      direct_wr_en = soon_q;
      direct_wr_addr = 9'(251 + $urandom_range(0, 4));
      hold = soon_q | extra_q;
      eng_hold = hold & !corr_reader;
      corr_hold = hold & corr_reader;
      soon_q = $urandom_range(0, 99) < 20;
      extra_q = $urandom_range(0, 99) < 15;
      eng_rd_en = 1'b0;
      corr_rd_en = 1'b0;
      if (!hold) begin
        if (nonheld >= 3) begin
          int old;
          old = nonheld - 3;
          if (rd_valid != 1'(history_valid[old]))
            fail($sformatf("stall run: rd_valid %b at step %0d", rd_valid, nonheld));
          else if (rd_valid) begin
            pick = history_index[old];
            if (rd_data != expect_data[pick] || rd_addr_out != 9'(address[pick])
                || rd_reader != corr_reader)
              fail($sformatf("stall run: word %0d read back wrong", pick));
            if (rd_ce != (expect_status[pick] == 1) || rd_ue != (expect_status[pick] == 2))
              fail($sformatf("stall run: word %0d flags", pick));
          end
        end
        if (issued < reads && $urandom_range(0, 99) < 80) begin
          pick = order[issued % order.size()];
          if (corr_reader) begin
            corr_rd_en = 1'b1;
            corr_rd_addr = 9'(address[pick]);
          end else begin
            eng_rd_en = 1'b1;
            eng_rd_addr = 9'(address[pick]);
          end
          if (expect_status[pick] != 0)
            expected_events++;
          history_valid.push_back(1);
          history_index.push_back(pick);
          issued++;
        end else begin
          history_valid.push_back(0);
          history_index.push_back(0);
        end
        nonheld++;
        if (issued == reads)
          tail++;
      end
    end
    @(negedge clk);
    direct_wr_en = 1'b0;
    eng_hold = 1'b0;
    corr_hold = 1'b0;
    eng_rd_en = 1'b0;
    corr_rd_en = 1'b0;
    soon_q = 1'b0;
    extra_q = 1'b0;
    repeat (5) @(negedge clk);
    direct = 1'b0;
  endtask

  always @(posedge clk) begin
    if (direct && ev_valid)
      seen_events++;
  end

  // engine wins when both readers ask
  task automatic both_readers();
    @(negedge clk);
    eng_rd_en = 1'b1;
    eng_rd_addr = 9'(address[0]);
    corr_rd_en = 1'b1;
    corr_rd_addr = 9'(address[1]);
    @(negedge clk);
    eng_rd_en = 1'b0;
    corr_rd_en = 1'b0;
    repeat (2) @(negedge clk);
    if (!rd_valid || rd_reader != 1'b0 || rd_data != expect_data[0])
      fail("engine did not win over the correlator");
  endtask

  // a read in the same cycle as a write is dropped
  task automatic read_meets_write();
    repeat (2) @(negedge clk);
    direct = 1'b1;
    @(negedge clk);
    direct_wr_en = 1'b1;
    direct_wr_addr = 9'd252;
    eng_rd_en = 1'b1;
    eng_rd_addr = 9'(address[0]);
    @(negedge clk);
    direct_wr_en = 1'b0;
    eng_rd_en = 1'b0;
    repeat (2) @(negedge clk);
    if (rd_valid)
      fail("read performed in a write cycle");
    direct = 1'b0;
  endtask

  initial begin
    load_vectors();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    round_trip();
    both_readers();
    read_meets_write();
    stall_run(1'b0, 2000);
    stall_run(1'b1, 2000);
    if (seen_events != expected_events)
      fail($sformatf("stall runs: %0d events, expected %0d", seen_events, expected_events));
    $display("slot_port_tb: %0d words, %0d round-trip events, %0d stall-run events",
             count, checked_events, seen_events);
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

  initial begin
    #10000000;
    $fatal(1, "watchdog");
  end

endmodule
