module slot_wr_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  // an edge on the reset, so that flops behind a stopped clock gate clear too
  initial begin
    #1;
    rst_n = 1'b0;
  end

  always #5 clk = ~clk;

  logic        sample_valid = 1'b0;
  logic [3:0]  sample_stream = 4'd0;
  logic [8:0]  sample_index = 9'd0;
  logic        sample_last = 1'b0;
  logic        sample_synced = 1'b0;
  logic        sample_has_y = 1'b0;
  logic [9:0]  sample_y_i = 10'd0;
  logic [9:0]  sample_y_q = 10'd0;
  logic [5:0]  burst_done = 6'd0;
  logic        corr_idle = 1'b1;
  logic        drain_active = 1'b0;
  logic [5:0]  wr_en;
  logic [8:0]  wr_addr;
  logic [63:0] wr_data;
  logic [5:0]  wr_soon;
  logic        drain_start;
  logic [5:0]  framing_error;
  logic [5:0]  window_ready;
  logic [5:0]  overrun_erase;
  logic        wr_ev_valid;
  logic [2:0]  wr_ev_carrier;

  slot_wr u_slot_wr (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .sample_valid  (sample_valid),
    .sample_stream (sample_stream),
    .sample_index  (sample_index),
    .sample_last   (sample_last),
    .sample_synced (sample_synced),
    .sample_has_y  (sample_has_y),
    .sample_y_i    (sample_y_i),
    .sample_y_q    (sample_y_q),
    .burst_done    (burst_done),
    .corr_idle     (corr_idle),
    .drain_active  (drain_active),
    .wr_en         (wr_en),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_soon       (wr_soon),
    .drain_start   (drain_start),
    .framing_error (framing_error),
    .window_ready  (window_ready),
    .overrun_erase (overrun_erase),
    .wr_ev_valid   (wr_ev_valid),
    .wr_ev_carrier (wr_ev_carrier)
  );

  int errors = 0;
  int writes = 0;
  int drains = 0;
  int expected_drains = 0;
  int events = 0;

  task automatic fail(string text);
    errors++;
    if (errors < 30)
      $error("%s", text);
  endtask

  initial begin
    int          file;
    string       line;
    string       kind;
    int          line_cycle;
    int          cycle;
    bit          pending_line;
    bit          done;
    bit          release_reset;
    logic [5:0]  expect_wr_en;
    logic [8:0]  expect_addr;
    logic [63:0] expect_word;
    bit          expect_start;
    logic [5:0]  expect_framing;
    bit          expect_event;
    int          expect_carrier;
    logic [5:0]  expect_window;
    logic [5:0]  expect_erase;
    logic [5:0]  soon_before;
    int          a;
    int          b;
    int          c;
    int          d;
    int          e;
    int          f;
    int          g;

    file = $fopen("tests/cases/unit_slot_wr/script.txt", "r");
    if (file == 0)
      $fatal(1, "cannot open tests/cases/unit_slot_wr/script.txt");
    expect_window = 6'd0;
    expect_erase = 6'd0;
    soon_before = 6'd0;
    pending_line = 1'b0;
    done = 1'b0;
    release_reset = 1'b0;
    cycle = 0;
    @(negedge clk);
    while (!done) begin
      expect_wr_en = 6'd0;
      expect_start = 1'b0;
      expect_event = 1'b0;
      sample_valid = 1'b0;
      burst_done = 6'd0;
      if (release_reset) begin
        rst_n = 1'b1;
        release_reset = 1'b0;
      end

      // every line of this cycle
      forever begin
        if (!pending_line) begin
          if ($fgets(line, file) <= 0) begin
            done = 1'b1;
            break;
          end
          if (line.len() < 2 || line.substr(0, 1) == "//")
            continue;
          void'($sscanf(line, "%d %s", line_cycle, kind));
          pending_line = 1'b1;
        end
        if (line_cycle != cycle)
          break;
        pending_line = 1'b0;
        case (kind)
          "B": begin
            void'($sscanf(line, "%d %s %h %h %h %h %h %h %h", line_cycle, kind, a, b, c, d, e, f, g));
            sample_valid = 1'b1;
            sample_stream = 4'(a);
            sample_index = 9'(b);
            sample_last = 1'(c);
            sample_synced = 1'(d);
            sample_has_y = 1'(e);
            sample_y_i = 10'(f);
            sample_y_q = 10'(g);
          end
          "D": begin
            void'($sscanf(line, "%d %s %h", line_cycle, kind, a));
            burst_done = 6'(a);
          end
          "C": begin
            void'($sscanf(line, "%d %s %d %d", line_cycle, kind, a, b));
            corr_idle = 1'(a);
            drain_active = 1'(b);
          end
          "R": begin
            rst_n = 1'b0;
            release_reset = 1'b1;
          end
          "W": begin
            void'($sscanf(line, "%d %s %h %h %h", line_cycle, kind, a, b, expect_word));
            expect_wr_en = 6'(a);
            expect_addr = 9'(b);
          end
          "S": begin
            void'($sscanf(line, "%d %s %h", line_cycle, kind, a));
            expect_start = 1'b1;
            expect_framing = 6'(a);
            expected_drains++;
          end
          "O": begin
            void'($sscanf(line, "%d %s %h", line_cycle, kind, a));
            expect_event = 1'b1;
            expect_carrier = a;
          end
          "L": begin
            void'($sscanf(line, "%d %s %h %h", line_cycle, kind, a, b));
            expect_window = 6'(a);
            expect_erase = 6'(b);
          end
          "END": begin
            done = 1'b1;
          end
          default: fail($sformatf("unknown line: %s", line));
        endcase
        if (done)
          break;
      end

      // outputs of this cycle, before the inputs take effect
      if (rst_n) begin
        if (wr_en != expect_wr_en)
          fail($sformatf("cycle %0d: wr_en %b, expected %b", cycle, wr_en, expect_wr_en));
        else if (expect_wr_en != 6'd0) begin
          writes++;
          if (soon_before != expect_wr_en)
            fail($sformatf("cycle %0d: wr_soon was %b", cycle, soon_before));
          if (wr_addr != expect_addr || wr_data != expect_word)
            fail($sformatf("cycle %0d: write %h at %h, expected %h at %h", cycle, wr_data,
                           wr_addr, expect_word, expect_addr));
        end
        if (drain_start != expect_start)
          fail($sformatf("cycle %0d: drain_start %b", cycle, drain_start));
        else if (expect_start) begin
          drains++;
          if (framing_error != expect_framing)
            fail($sformatf("cycle %0d: framing_error %b, expected %b", cycle, framing_error,
                           expect_framing));
        end
        if (wr_ev_valid != expect_event)
          fail($sformatf("cycle %0d: wr_ev_valid %b", cycle, wr_ev_valid));
        else if (expect_event) begin
          events++;
          if (wr_ev_carrier != 3'(expect_carrier))
            fail($sformatf("cycle %0d: overrun carrier %0d", cycle, wr_ev_carrier));
        end
        if (window_ready != expect_window)
          fail($sformatf("cycle %0d: window_ready %b, expected %b", cycle, window_ready,
                         expect_window));
        if (overrun_erase != expect_erase)
          fail($sformatf("cycle %0d: overrun_erase %b, expected %b", cycle, overrun_erase,
                         expect_erase));
      end
      soon_before = wr_soon;
      @(negedge clk);
      cycle++;
    end
    $fclose(file);
    $display("slot_wr_tb: %0d cycles, %0d writes, %0d drains, %0d overrun events", cycle, writes,
             drains, events);
    if (errors == 0 && drains == expected_drains && drains > 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

  initial begin
    #20000000;
    $fatal(1, "watchdog");
  end

endmodule
