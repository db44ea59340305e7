module mf_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  // an edge on the reset, so that flops behind a stopped clock gate clear too
  initial begin
    #1;
    rst_n = 1'b0;
  end

  always #5 clk = ~clk;

  logic [31:0] s_axis_tdata = 32'd0;
  logic [3:0]  s_axis_tuser = 4'd0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        ram_cs;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [47:0] ram_wdata;
  logic [47:0] ram_wmask;
  logic [47:0] ram_rdata;
  logic        tlast_seen;
  logic        sample_valid;
  logic [3:0]  sample_stream;
  logic [8:0]  sample_index;
  logic        sample_last;
  logic        sample_synced;
  logic        sample_has_y;
  logic [9:0]  sample_y_i;
  logic [9:0]  sample_y_q;

  mf u_mf (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .ram_cs        (ram_cs),
    .ram_we        (ram_we),
    .ram_addr      (ram_addr),
    .ram_wdata     (ram_wdata),
    .ram_wmask     (ram_wmask),
    .ram_rdata     (ram_rdata),
    .tlast_seen    (tlast_seen),
    .sample_valid  (sample_valid),
    .sample_stream (sample_stream),
    .sample_index  (sample_index),
    .sample_last   (sample_last),
    .sample_synced (sample_synced),
    .sample_has_y  (sample_has_y),
    .sample_y_i    (sample_y_i),
    .sample_y_q    (sample_y_q)
  );

  sram_256x48 u_mf_ram (
    .clk       (clk),
    .test_mode (1'b0),
    .cs        (ram_cs),
    .we        (ram_we),
    .addr      (ram_addr),
    .wdata     (ram_wdata),
    .wmask     (ram_wmask),
    .rdata     (ram_rdata)
  );

  int    errors = 0;
  int    inputs = 0;
  int    beats = 0;
  int    expected_tlast = 0;
  int    seen_tlast = 0;
  longint cycle = 0;
  longint handshake_cycle [$];
  longint last_accept = -100;
  int    beat_file;

  task automatic fail(string text);
    errors++;
    if (errors < 20)
      $error("%s", text);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (s_axis_tvalid && s_axis_tready) begin
      if (cycle - last_accept < 12)
        fail($sformatf("accept %0d cycles after the previous one", cycle - last_accept));
      last_accept = cycle;
      if (s_axis_tuser[2:0] < 3'd6)
        handshake_cycle.push_back(cycle);
    end
    if (tlast_seen)
      seen_tlast++;
    if (!rst_n && s_axis_tready)
      fail("tready high in reset");
  end

  // expected beats in order, each within 16 cycles of its handshake
  always @(posedge clk) begin
    if (sample_valid) begin
      string line;
      int    stream;
      int    index;
      int    last;
      int    synced;
      int    has_y;
      int    y_i;
      int    y_q;
      longint start;
      line = "";
      while (line.len() < 4 || line.substr(0, 1) == "//") begin
        if ($fgets(line, beat_file) <= 0) begin
          fail("more beats than expected");
          break;
        end
      end
      void'($sscanf(line, "%h %h %h %h %h %h %h", stream, index, last, synced, has_y, y_i, y_q));
      start = handshake_cycle.pop_front();
      if (cycle - start > 16)
        fail($sformatf("beat %0d: %0d cycles after its handshake", beats, cycle - start));
      if (sample_stream != 4'(stream) || sample_index != 9'(index) || sample_last != 1'(last)
          || sample_synced != 1'(synced) || sample_has_y != 1'(has_y))
        fail($sformatf("beat %0d: stream %0d index %0d last %b synced %b has_y %b, expected %s",
                       beats, sample_stream, sample_index, sample_last, sample_synced,
                       sample_has_y, line));
      else if (has_y && (sample_y_i != 10'(y_i) || sample_y_q != 10'(y_q)))
        fail($sformatf("beat %0d: y %h %h, expected %s", beats, sample_y_i, sample_y_q, line));
      beats++;
    end
  end

  initial begin
    int    file;
    string line;
    int    gap;
    int    tdata;
    int    tuser;
    int    tlast;
    file = $fopen("tests/cases/unit_mf/inputs.txt", "r");
    beat_file = $fopen("tests/cases/unit_mf/beats.txt", "r");
    if (file == 0 || beat_file == 0)
      $fatal(1, "cannot open tests/cases/unit_mf");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while ($fgets(line, file) > 0) begin
      if (line.len() < 4 || line.substr(0, 1) == "//")
        continue;
      void'($sscanf(line, "%h %h %h %h", gap, tdata, tuser, tlast));
      repeat (gap) @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = tdata;
      s_axis_tuser = 4'(tuser);
      s_axis_tlast = 1'(tlast);
      if (tlast && tuser[2:0] < 6)
        expected_tlast++;
      @(posedge clk);
      while (!s_axis_tready)
        @(posedge clk);
      @(negedge clk);
      s_axis_tvalid = 1'b0;
      s_axis_tdata = 32'hDEAD_BEEF;
      inputs++;
    end
    repeat (40) @(negedge clk);
    if (handshake_cycle.size() != 0)
      fail($sformatf("%0d samples without a result beat", handshake_cycle.size()));
    if (seen_tlast != expected_tlast)
      fail($sformatf("tlast_seen %0d times, expected %0d", seen_tlast, expected_tlast));

    // reset in mid-stream: tready drops and every stream must sync again
    rst_n = 1'b0;
    @(negedge clk);
    if (s_axis_tready)
      fail("tready high during reset");
    rst_n = 1'b1;
    s_axis_tvalid = 1'b1;
    s_axis_tuser = 4'd0;
    s_axis_tlast = 1'b0;
    @(posedge clk);
    while (!s_axis_tready)
      @(posedge clk);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    repeat (20) @(negedge clk);

    $display("mf_tb: %0d inputs, %0d beats, %0d tlast", inputs, beats, seen_tlast);
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

  initial begin
    #100000000;
    $fatal(1, "watchdog");
  end

endmodule
