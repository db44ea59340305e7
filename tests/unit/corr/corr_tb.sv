module corr_tb;

  localparam int MAX_CASES = 96;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  // an edge on the reset, so that flops behind a stopped clock gate clear too
  initial begin
    #1;
    rst_n = 1'b0;
  end

  always #5 clk = ~clk;

  logic [5:0]       window_ready = 6'd0;
  logic             drain_active = 1'b0;
  logic [5:0]       burst_done = 6'd0;
  logic [5:0]       wr_soon = 6'd0;
  logic [5:0]       wr_en = 6'd0;
  logic [8:0]       wr_addr = 9'd0;
  logic [5:0]       corr_rd_en;
  logic [8:0]       corr_rd_addr;
  logic             corr_hold;
  logic [5:0][39:0] rd_data;
  logic [5:0]       rd_valid;
  logic [5:0]       rd_ue;
  logic [5:0]       rd_ce;
  logic [5:0]       rd_reader;
  logic             corr_sr_we;
  logic [5:0]       corr_sr_addr;
  logic [63:0]      corr_sr_wdata;
  logic [5:0]       timing_valid;
  logic [5:0]       corr_ue;
  logic             corr_idle;
  logic             corr_active;

  corr u_corr (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .window_ready  (window_ready),
    .drain_active  (drain_active),
    .burst_done    (burst_done),
    .wr_soon       (wr_soon),
    .corr_rd_en    (corr_rd_en),
    .corr_rd_addr  (corr_rd_addr),
    .corr_hold     (corr_hold),
    .rd_data       (rd_data),
    .rd_ue         (rd_ue),
    .corr_sr_we    (corr_sr_we),
    .corr_sr_addr  (corr_sr_addr),
    .corr_sr_wdata (corr_sr_wdata),
    .timing_valid  (timing_valid),
    .corr_ue       (corr_ue),
    .corr_idle     (corr_idle),
    .corr_active   (corr_active)
  );

  // read path clock, gated as in the top
  logic read_enable_q = 1'b0;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_enable_q <= corr_active | drain_active;
  end

  clk_gate u_rd_gate (
    .clk         (clk),
    .enable      (read_enable_q),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  for (genvar index = 0; index < 6; index++) begin : u_slot_buf
    logic [7:0] ev_code;
    logic [8:0] ev_addr;
    logic [6:0] ev_syndrome;
    logic       ev_valid;
    logic [1:0] ev_class;
    logic       ev_reader;
    logic [2:0] ev_buffer;
    logic [2:0] ev_carrier;
    logic [8:0] rd_addr_out;

    slot_port #(.BUFFER(index)) u_port (
      .clk          (clk),
      .rst_n        (rst_n),
      .read_clk     (read_clk),
      .test_mode    (1'b0),
      .wr_en        (wr_en[index]),
      .wr_addr      (wr_addr),
      .wr_data      (64'h0000_1234_5678_9ABC),
      .eng_rd_en    (1'b0),
      .eng_rd_addr  (9'd0),
      .corr_rd_en   (corr_rd_en[index]),
      .corr_rd_addr (corr_rd_addr),
      .eng_hold     (1'b0),
      .corr_hold    (corr_hold),
      .rd_data      (rd_data[index]),
      .rd_valid     (rd_valid[index]),
      .rd_ue        (rd_ue[index]),
      .rd_ce        (rd_ce[index]),
      .rd_reader    (rd_reader[index]),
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
  end

  // the angle unit on its own, over the whole input range
  logic        cordic_start = 1'b0;
  logic [27:0] cordic_x = 28'd0;
  logic [27:0] cordic_y = 28'd0;
  logic        cordic_done;
  logic [15:0] cordic_angle;
  int          angle_count = 0;

  cordic u_cordic_check (
    .clk   (clk),
    .rst_n (rst_n),
    .start (cordic_start),
    .x_in  (cordic_x),
    .y_in  (cordic_y),
    .done  (cordic_done),
    .angle (cordic_angle)
  );

  task automatic check_angles();
    int    file;
    string line;
    logic [27:0] x;
    logic [27:0] y;
    logic [15:0] angle;
    file = $fopen("tests/cases/unit_corr/angles.txt", "r");
    if (file == 0)
      $fatal(1, "cannot open tests/cases/unit_corr/angles.txt");
    while ($fgets(line, file) > 0) begin
      if (line.len() < 4 || line.substr(0, 1) == "//")
        continue;
      void'($sscanf(line, "%h %h %h", x, y, angle));
      @(negedge clk);
      cordic_start = 1'b1;
      cordic_x = x;
      cordic_y = y;
      @(negedge clk);
      cordic_start = 1'b0;
      cordic_x = 28'hBAD0BAD;
      cordic_y = 28'hBAD0BAD;
      while (!cordic_done)
        @(negedge clk);
      if (cordic_angle != angle)
        fail($sformatf("angle of (%h, %h): %h, expected %h", x, y, cordic_angle, angle));
      angle_count++;
    end
    $fclose(file);
  endtask

  // cases
  int          case_count = 0;
  logic [63:0] expect_word [MAX_CASES];
  int          expect_ue [MAX_CASES];
  logic [46:0] case_words [MAX_CASES][2][19];
  int          errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors < 30)
      $error("%s", text);
  endtask

  task automatic load_cases();
    int    file;
    string line;
    int    index;
    int    branch;
    int    word;
    logic [63:0] value;
    int    ue;
    file = $fopen("tests/cases/unit_corr/cases.txt", "r");
    if (file == 0)
      $fatal(1, "cannot open tests/cases/unit_corr/cases.txt");
    while ($fgets(line, file) > 0) begin
      if (line.len() < 4 || line.substr(0, 1) == "//")
        continue;
      if (line.substr(0, 3) == "case") begin
        void'($sscanf(line, "case %d %h %d", index, value, ue));
        expect_word[index] = value;
        expect_ue[index] = ue;
        case_count = index + 1;
      end else begin
        void'($sscanf(line, "%d %h %h", branch, word, value));
        case_words[index][branch][word - 119] = value[46:0];
      end
    end
    $fclose(file);
  endtask

  // carrier c of the batch takes case base + c
  task automatic load_batch(int base);
    for (int carrier = 0; carrier < 6; carrier++) begin
      for (int branch = 0; branch < 2; branch++) begin
        for (int word = 0; word < 19; word++) begin
          int address;
          address = 256 * (carrier % 2) + 119 + word;
          case (2 * (carrier / 2) + branch)
            0: u_slot_buf[0].u_port.u_sram.u_macro.memory[address] = {17'd0, case_words[base + carrier][branch][word]};
            1: u_slot_buf[1].u_port.u_sram.u_macro.memory[address] = {17'd0, case_words[base + carrier][branch][word]};
            2: u_slot_buf[2].u_port.u_sram.u_macro.memory[address] = {17'd0, case_words[base + carrier][branch][word]};
            3: u_slot_buf[3].u_port.u_sram.u_macro.memory[address] = {17'd0, case_words[base + carrier][branch][word]};
            4: u_slot_buf[4].u_port.u_sram.u_macro.memory[address] = {17'd0, case_words[base + carrier][branch][word]};
            default: u_slot_buf[5].u_port.u_sram.u_macro.memory[address] = {17'd0, case_words[base + carrier][branch][word]};
          endcase
        end
      end
    end
  endtask

  // background writes into words 0 to 3 of every region, each announced a cycle ahead
  int write_percent = 0;

  always_ff @(posedge clk) begin
    wr_en <= wr_soon;
    if ($urandom_range(0, 99) < write_percent)
      wr_soon <= 6'(1 << $urandom_range(0, 5));
    else
      wr_soon <= 6'd0;
    wr_addr <= 9'({$urandom_range(0, 1), 6'd0, 2'($urandom_range(0, 3))});
  end

  // results
  int     batch_base = 0;
  int     written [6];
  int     order [$];
  longint cycle = 0;
  longint run_start = 0;
  int     run_cycles [$];
  int     longest = 0;
  int     shortest = 100000;
  int     stalled = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (corr_active && corr_hold)
      stalled++;
    if (corr_active && !u_corr.busy)
      fail("corr_active without a run");
    if (corr_rd_en != 6'd0 && (corr_rd_en & wr_en) != 6'd0)
      fail("read issued into a write cycle");
    if (corr_sr_we) begin
      int carrier;
      carrier = int'(corr_sr_addr[5:3]);
      if (corr_sr_addr[2:0] != 3'd0)
        fail("state write outside word 0");
      if (corr_sr_wdata != expect_word[batch_base + carrier])
        fail($sformatf("case %0d: word %h, expected %h", batch_base + carrier, corr_sr_wdata,
                       expect_word[batch_base + carrier]));
      written[carrier]++;
      order.push_back(carrier);
      run_cycles.push_back(int'(cycle - run_start));
      if (int'(cycle - run_start) > longest)
        longest = int'(cycle - run_start);
      if (int'(cycle - run_start) < shortest)
        shortest = int'(cycle - run_start);
    end
  end

  logic active_q = 1'b0;

  always @(posedge clk) begin
    active_q <= corr_active;
    if (corr_active && !active_q)
      run_start = cycle;
  end

  task automatic wait_written(int carriers);
    int total;
    int timeout;
    timeout = 0;
    do begin
      @(negedge clk);
      total = 0;
      for (int carrier = 0; carrier < 6; carrier++)
        total += written[carrier];
      timeout++;
    end while (total < carriers && timeout < 20000);
    if (total < carriers)
      fail($sformatf("batch %0d: %0d of %0d results", batch_base, total, carriers));
  endtask

  task automatic finish_batch(logic [5:0] served);
    repeat (3) @(negedge clk);
    if (timing_valid != served)
      fail($sformatf("batch %0d: timing_valid %b, expected %b", batch_base, timing_valid, served));
    for (int carrier = 0; carrier < 6; carrier++) begin
      if (served[carrier] && corr_ue[carrier] != 1'(expect_ue[batch_base + carrier]))
        fail($sformatf("case %0d: corr_ue %b", batch_base + carrier, corr_ue[carrier]));
      if (written[carrier] != int'(served[carrier]))
        fail($sformatf("batch %0d: carrier %0d written %0d times", batch_base, carrier,
                       written[carrier]));
    end
    window_ready = 6'd0;
    burst_done = 6'b111111;
    @(negedge clk);
    burst_done = 6'd0;
    @(negedge clk);
    if (timing_valid != 6'd0 || corr_ue != 6'd0)
      fail("burst_done did not clear the flags");
    for (int carrier = 0; carrier < 6; carrier++)
      written[carrier] = 0;
    order.delete();
  endtask

  // all six at once, served in carrier order
  task automatic batch_together(int base, int percent);
    batch_base = base;
    write_percent = percent;
    load_batch(base);
    @(negedge clk);
    window_ready = 6'b111111;
    wait_written(6);
    for (int index = 0; index < 6; index++)
      if (order[index] != index)
        fail($sformatf("batch %0d: served %0d in place %0d", base, order[index], index));
    finish_batch(6'b111111);
  endtask

  // carrier 5 first, the others while it runs; carrier 2 rises during a drain and is skipped
  task automatic batch_staggered(int base);
    batch_base = base;
    write_percent = 10;
    load_batch(base);
    @(negedge clk);
    window_ready[5] = 1'b1;
    repeat (50) @(negedge clk);
    window_ready[3] = 1'b1;
    window_ready[1] = 1'b1;
    repeat (10) @(negedge clk);
    window_ready[0] = 1'b1;
    window_ready[4] = 1'b1;
    wait_written(1);
    if (order[0] != 5)
      fail("first request not served first");
    wait (corr_idle);
    @(negedge clk);
    drain_active = 1'b1;
    window_ready[2] = 1'b1;
    repeat (20) @(negedge clk);
    if (corr_active)
      fail("correlator ran during a drain");
    drain_active = 1'b0;
    repeat (1000) @(negedge clk);
    if (order.size() != 5 || order[1] != 0 || order[2] != 1 || order[3] != 3 || order[4] != 4)
      fail("staggered requests served out of order");
    finish_batch(6'b111011);
  endtask

  initial begin
    int runs;
    int total;
    load_cases();
    repeat (3) @(negedge clk);
    if (!corr_idle)
      fail("correlator not idle after reset");
    rst_n = 1'b1;
    check_angles();
    for (int base = 0; base + 6 <= case_count; base += 6)
      batch_together(base, (base / 6) % 3 == 0 ? 0 : 25);
    batch_staggered(0);

    // a core reset in mid-run leaves nothing behind
    load_batch(6);
    batch_base = 6;
    window_ready = 6'b000001;
    repeat (100) @(negedge clk);
    rst_n = 1'b0;
    window_ready = 6'd0;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (400) @(negedge clk);
    if (corr_active || timing_valid != 6'd0 || written[0] != 0)
      fail("correlator kept running through a reset");

    total = 0;
    runs = run_cycles.size();
    foreach (run_cycles[index])
      total += run_cycles[index];
    $display("corr_tb: %0d angles, %0d cases, %0d runs, %0d to %0d cycles a run, mean %0d, %0d stall cycles",
             angle_count, case_count, runs, shortest, longest, total / (runs > 0 ? runs : 1), stalled);
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

  initial begin
    #50000000;
    $fatal(1, "watchdog");
  end

endmodule
