`timescale 1ns / 1ps

module err_bank_tb;

  localparam realtime CLK_HALF = 4.3475;
  localparam int      VECTORS  = 4096;

  logic            clk   = 1'b0;
  logic            rst_n = 1'b0;

  logic            core_access;
  logic [11:0]     core_addr;
  logic            core_write;
  logic [31:0]     core_wdata;
  logic [3:0]      core_strb;
  logic [31:0]     core_rdata;
  logic            core_done;
  logic            drain_active;
  logic            corr_active;
  logic [5:0]      taps_valid;
  logic [5:0]      timing_valid;
  logic            drain_start;
  logic            tlast_seen;
  logic            frame_end;
  logic            burst_erased;
  logic [5:0]      buf_ev_valid;
  logic [5:0][1:0] buf_ev_class;
  logic [5:0][8:0] buf_ev_addr;
  logic [5:0][6:0] buf_ev_syndrome;
  logic [5:0]      buf_ev_reader;
  logic            wr_ev_valid;
  logic [2:0]      wr_ev_carrier;
  logic            seq_ev_valid;
  logic [7:0]      seq_ev_code;
  logic [2:0]      seq_ev_carrier;
  logic            irq;

  always #(CLK_HALF) clk = ~clk;

  regs #(.FF_TAPS(3)) u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .core_access      (core_access),
    .core_addr        (core_addr),
    .core_write       (core_write),
    .core_wdata       (core_wdata),
    .core_strb        (core_strb),
    .core_rdata       (core_rdata),
    .core_done        (core_done),
    .drain_active     (drain_active),
    .corr_active      (corr_active),
    .taps_valid       (taps_valid),
    .timing_valid     (timing_valid),
    .drain_start      (drain_start),
    .tlast_seen       (tlast_seen),
    .frame_end        (frame_end),
    .burst_erased     (burst_erased),
    .buf_ev_valid     (buf_ev_valid),
    .buf_ev_class     (buf_ev_class),
    .buf_ev_addr      (buf_ev_addr),
    .buf_ev_syndrome  (buf_ev_syndrome),
    .buf_ev_reader    (buf_ev_reader),
    .wr_ev_valid      (wr_ev_valid),
    .wr_ev_carrier    (wr_ev_carrier),
    .seq_ev_valid     (seq_ev_valid),
    .seq_ev_code      (seq_ev_code),
    .seq_ev_carrier   (seq_ev_carrier),
    .irq              (irq)
  );

  // vectors
  logic [255:0] vectors [VECTORS];
  logic         pad;
  logic [15:0]  repeat_count;
  logic [13:0]  status_in;
  logic         check_read;
  logic [31:0]  expect_rdata;
  logic         check_irq;
  logic         expect_irq;

  assign drain_active = status_in[0];
  assign corr_active  = status_in[1];
  assign taps_valid   = status_in[7:2];
  assign timing_valid = status_in[13:8];

  int passed = 0;
  int failed = 0;

  task automatic apply(input logic [255:0] vector);
    {pad, repeat_count, buf_ev_valid, buf_ev_class, buf_ev_addr, buf_ev_syndrome, buf_ev_reader,
     wr_ev_valid, wr_ev_carrier, seq_ev_valid, seq_ev_code, seq_ev_carrier, drain_start,
     tlast_seen, frame_end, burst_erased, status_in, core_access, core_write, core_addr,
     core_wdata, core_strb, check_read, expect_rdata, check_irq, expect_irq} = vector;
  endtask

  initial begin
    int          count;
    logic        read_due;
    logic [31:0] read_expect;
    logic [11:0] read_addr;

    for (int index = 0; index < VECTORS; index++) begin
      vectors[index] = 'x;
    end
    $readmemh("tests/cases/unit_err_bank/vectors.hex", vectors);
    count = 0;
    // every vector repeats at least once, so a zero or unknown repeat field ends the list
    while (count < VECTORS && vectors[count][254:239] != 16'd0) begin
      count++;
    end
    if (count == 0) begin
      $error("no vectors read");
      $finish;
    end

    apply('0);
    repeat (3) begin
      @(posedge clk);
    end
    #1;
    rst_n    = 1'b1;
    read_due = 1'b0;

    for (int index = 0; index < count; index++) begin
      apply(vectors[index]);
      for (int cycle = 0; cycle < int'(repeat_count); cycle++) begin
        @(negedge clk);
        if (read_due) begin
          if (core_rdata !== read_expect) begin
            failed++;
            $error("vector %0d: read of 0x%03h gave %08h, expected %08h", index, read_addr,
                   core_rdata, read_expect);
          end else begin
            passed++;
          end
        end
        if (check_irq) begin
          if (irq !== expect_irq) begin
            failed++;
            $error("vector %0d: irq %b, expected %b", index, irq, expect_irq);
          end else begin
            passed++;
          end
        end
        if (core_done !== core_access) begin
          failed++;
          $error("vector %0d: core_done does not follow the access", index);
        end
        read_due    = core_access & ~core_write & check_read;
        read_expect = expect_rdata;
        read_addr   = core_addr;
        @(posedge clk);
        #1;
      end
    end

    $display("err_bank: %0d vectors", count);
    $display("err_bank: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1ms;
    $error("watchdog");
    $finish;
  end

endmodule
