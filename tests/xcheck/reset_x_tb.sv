`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime CLK_HALF = 4.3475;
  localparam realtime PCLK_HALF = 10.0;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;
  localparam int APB_TIMEOUT = 200;
  localparam int REPORTED = 10;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;

  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        s_axis_tready;
  logic [15:0] m_axis_tdata;
  logic [11:0] m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        irq;
  logic [7:0]  scan_out;

  // functional mode, idle stream inputs, decoder always ready
  weser_rx dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (32'd0),
    .s_axis_tuser  (4'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .irq           (irq),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (32'd0),
    .pstrb         (4'd0),
    .pprot         (3'd0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // clocks
  always #(PCLK_HALF) pclk = ~pclk;

  initial begin
    #3.3;
    forever #(CLK_HALF) clk = ~clk;
  end

  // scan outputs left unchecked
  // in functional mode a scan output shows the last flop of its chain, and one that has no reset
  // stays unknown until data reaches it, so those chains are named by +no_reset_ends=MASK
  logic [7:0] no_reset_ends = '0;
  logic [7:0] scan_checked;
  logic [7:0] scan_unknown = '0;

  // the release's ID, 0x5752_0001 unless +id=VALUE names another
  logic [31:0] id_value = 32'h5752_0001;

  initial begin
    void'($value$plusargs("no_reset_ends=%h", no_reset_ends));
    void'($value$plusargs("id=%h", id_value));
    scan_checked = ~no_reset_ends;
  end

  // unknown control outputs
  // each output is sampled at the falling edge of its own clock, away from the zero-delay updates
  bit checking = 1'b0;
  int unknown_samples = 0;

  task automatic unknown_output(string name, logic value);
    unknown_samples++;
    if (unknown_samples <= REPORTED)
      $display("FAIL: %s is %b at %0.3f ns", name, value, $realtime);
  endtask

  task automatic check_scan_out(int first, int last);
    for (int chain = first; chain <= last; chain++) begin
      if (!$isunknown(scan_out[chain]))
        continue;
      if (scan_checked[chain])
        unknown_output($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      else
        scan_unknown[chain] = 1'b1;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(s_axis_tready)) unknown_output("s_axis_tready", s_axis_tready);
      if ($isunknown(m_axis_tvalid)) unknown_output("m_axis_tvalid", m_axis_tvalid);
      if ($isunknown(m_axis_tlast))  unknown_output("m_axis_tlast", m_axis_tlast);
      if ($isunknown(irq))           unknown_output("irq", irq);
      check_scan_out(0, 6);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      if ($isunknown(pready))  unknown_output("pready", pready);
      if ($isunknown(pslverr)) unknown_output("pslverr", pslverr);
      check_scan_out(7, 7);
    end
  end

  // sequence
  int failures = 0;
  logic [31:0] read_data;
  logic        read_error;

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output logic error);
    int waited = 0;
    @(posedge pclk);
    #2;
    paddr = address;
    pwrite = 1'b0;
    psel = 1'b1;
    @(posedge pclk);
    #2;
    penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1)
        break;
      if (++waited >= APB_TIMEOUT) begin
        $display("FAIL: APB read of 0x%03h has not ended after %0d pclk cycles", address, APB_TIMEOUT);
        failures++;
        break;
      end
    end
    data = prdata;
    error = pslverr;
    #2;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  initial begin
    // the outputs must be unknown before the first reset, or the run did not start from X
    #1;
    if (!$isunknown({s_axis_tready, m_axis_tvalid, irq, pready})) begin
      $display("FAIL: control outputs are known before any reset, so the flops did not start at X");
      failures++;
    end

    // both resets asserted, checked from their second edge on
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (2) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge pclk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);

    apb_read(12'h000, read_data, read_error);
    if (read_data !== id_value || read_error !== 1'b0) begin
      $display("FAIL: ID reads %h with pslverr %b, expected %h with 0", read_data, read_error, id_value);
      failures++;
    end else begin
      $display("ID reads %h", read_data);
    end

    repeat (4) @(posedge pclk);
    if (unknown_samples > 0) begin
      $display("FAIL: %0d samples of control outputs were unknown after reset", unknown_samples);
      failures++;
    end

    for (int chain = 0; chain < 8; chain++)
      if (!scan_checked[chain])
        $display("scan_out[%0d] not checked: its chain ends on a flop without reset (%s in this run)",
                 chain, scan_unknown[chain] ? "unknown" : "known");

    if (failures == 0) begin
      $display("X CHECK PASS: control outputs known from reset on for %0d clk cycles, ID read clean", IDLE_CYCLES);
      $finish;
    end
    $display("X CHECK FAIL: %0d failures", failures);
    $fatal(1);
  end

endmodule
