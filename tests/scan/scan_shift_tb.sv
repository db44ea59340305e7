`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int MARKER_GAP = 15;
  localparam int LONGEST_ALLOWED = 4096;
  localparam realtime HALF_PERIOD = 20.0;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  logic        s_axis_tready;
  logic [15:0] m_axis_tdata;
  logic [11:0] m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        irq;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // shift mode with both resets released
  weser_rx dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tdata  (32'd0),
    .s_axis_tuser  (4'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .irq           (irq),
    .pclk          (pclk),
    .presetn       (1'b1),
    .paddr         (12'd0),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .pwdata        (32'd0),
    .pstrb         (4'd0),
    .pprot         (3'd0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // both clocks in phase
  always #(HALF_PERIOD) begin
    clk = ~clk;
    pclk = ~pclk;
  end

  int expected [CHAINS];
  int longest;
  int pattern_length;
  int cycles;
  bit pattern [CHAINS][$];
  logic [7:0] observed [$];

  // walking one, a gap, then a different 16-bit LFSR sequence on each chain
  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
      pattern[chain].delete();
      pattern[chain].push_back(1'b1);
      repeat (MARKER_GAP) pattern[chain].push_back(1'b0);
      while (pattern[chain].size() < pattern_length) begin
        pattern[chain].push_back(lfsr[0]);
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endfunction

  int failures = 0;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain]) ||
          expected[chain] < 1 || expected[chain] > LONGEST_ALLOWED) begin
        $display("FAIL: no expected length for chain %0d (+length%0d=N)", chain, chain);
        $display("SCAN SHIFT FAIL");
        $fatal(1);
      end
      longest = (expected[chain] > longest) ? expected[chain] : longest;
    end
    pattern_length = longest + MARGIN;
    cycles = longest + pattern_length + MARGIN;
    make_patterns();

    // inputs change and outputs are sampled at the falling edge
    // observed[k] holds scan_out after rising edge k, which took scan_in as set before it
    @(negedge clk);
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] <= (edge_index < pattern_length) ? pattern[chain][edge_index] : 1'b0;
      @(negedge clk);
      observed.push_back(scan_out);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      check_chain(chain);

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
      $finish;
    end
    $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    $fatal(1);
  end

  // the first 1 at scan_out is the marker, and a chain of L flops returns bit i after edge i + L - 1
  task automatic check_chain(int chain);
    int first = -1;
    int length;
    int mismatches = 0;
    int unknown = 0;
    int first_bad = -1;
    for (int index = 0; index < observed.size(); index++)
      if (observed[index][chain] === 1'b1) begin
        first = index;
        break;
      end
    if (first < 0) begin
      $display("FAIL: chain %0d: the marker never reached scan_out[%0d]", chain, chain);
      failures++;
      return;
    end
    length = first + 1;

    for (int bit_index = 0; bit_index < pattern_length; bit_index++) begin
      logic seen = observed[bit_index + length - 1][chain];
      if (seen !== pattern[chain][bit_index]) begin
        if ($isunknown(seen))
          unknown++;
        else
          mismatches++;
        if (first_bad < 0)
          first_bad = bit_index;
      end
    end

    if (length != expected[chain] || mismatches || unknown) begin
      $display("FAIL: chain %0d: %0d flops measured, %0d expected, %0d of %0d bits wrong, %0d unknown%s",
               chain, length, expected[chain], mismatches, pattern_length, unknown,
               first_bad < 0 ? "" : $sformatf(", first at bit %0d", first_bad));
      failures++;
    end else begin
      $display("chain %0d: %0d flops, %0d bits shifted through", chain, length, pattern_length);
    end
  endtask

endmodule
