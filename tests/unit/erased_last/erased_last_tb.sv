`timescale 1ns / 1ps

module erased_last_tb;

  localparam realtime     CLK_HALF    = 4.3475;
  localparam logic [11:0] ERASED_LAST = 12'h01C;

  logic            clk   = 1'b0;
  logic            rst_n = 1'b0;

  logic            core_access    = 1'b0;
  logic [11:0]     core_addr      = '0;
  logic [31:0]     core_rdata;
  logic            core_done;
  logic            drain_start    = 1'b0;
  logic [5:0]      carrier_done   = '0;
  logic            carrier_erased = 1'b0;
  logic            burst_erased;
  logic            frame_end;
  logic            irq;

  // carrier 5's done pulse is the drain's end, as in the slice
  assign frame_end    = carrier_done[5];
  assign burst_erased = (carrier_done != 6'd0) & carrier_erased;

  always #(CLK_HALF) clk = ~clk;

  regs #(.FF_TAPS(2)) u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .core_access      (core_access),
    .core_addr        (core_addr),
    .core_write       (1'b0),
    .core_wdata       (32'd0),
    .core_strb        (4'd0),
    .core_rdata       (core_rdata),
    .core_done        (core_done),
    .drain_active     (1'b0),
    .corr_active      (1'b0),
    .taps_valid       (6'd0),
    .timing_valid     (6'd0),
    .drain_start      (drain_start),
    .tlast_seen       (1'b0),
    .frame_end        (frame_end),
    .burst_erased     (burst_erased),
    .carrier_done     (carrier_done),
    .carrier_erased   (carrier_erased),
    .buf_ev_valid     (6'd0),
    .buf_ev_class     ('0),
    .buf_ev_addr      ('0),
    .buf_ev_syndrome  ('0),
    .buf_ev_reader    (6'd0),
    .wr_ev_valid      (1'b0),
    .wr_ev_carrier    (3'd0),
    .seq_ev_valid     (1'b0),
    .seq_ev_code      (8'd0),
    .seq_ev_carrier   (3'd0),
    .irq              (irq)
  );

  // register as specified
  logic [31:0] expected   = '0;
  logic [31:0] frames     = '0;
  logic [5:0]  drain_bits = '0;

  int passed       = 0;
  int failed       = 0;
  int update_reads = 0;
  int drains       = 0;
  int read_percent = 30;

  task automatic check(input string what, input logic [31:0] want);
    if (core_rdata !== want) begin
      failed++;
      $error("drain %0d, %s: ERASED_LAST read %08h, expected %08h", drains, what, core_rdata, want);
    end else begin
      passed++;
    end
  endtask

  // one core cycle: inputs are set after an edge and the read is checked after the next
  // carrier_erased carries junk outside a done pulse, as the slice's last-beat flag does
  task automatic cycle(input int done = -1, input logic erased = 1'b0, input logic start = 1'b0,
                       input logic read = 1'b0, input string what = "drain");
    logic [31:0] earlier;

    drain_start    = start;
    carrier_done   = (done >= 0) ? 6'(1 << done) : 6'd0;
    carrier_erased = (done >= 0) ? erased : 1'($urandom_range(0, 1));
    core_access    = read;
    core_addr      = read ? ERASED_LAST : 12'($urandom_range(0, 4095));
    earlier        = expected;

    @(posedge clk);
    #1;
    if (read) begin
      check(what, earlier);
    end
    if (done >= 0) begin
      drain_bits[done] = erased;
    end
    if (done == 5) begin
      expected   = {frames[15:0], 10'd0, drain_bits};
      drain_bits = '0;
    end
    if (start) begin
      frames     = frames + 32'd1;
      drain_bits = '0;
    end
  endtask

  task automatic idle(input int cycles);
    for (int count = 0; count < cycles; count++) begin
      cycle(.read($urandom_range(0, 99) < read_percent), .what("between bursts"));
    end
  endtask

  // a drain in which the carriers in left leave a last beat with the flags in erased
  // the slice raises a carrier's done pulse in the cycle after its last handshake, so the update
  // edge closes carrier 5's pulse cycle and a read in that cycle meets the update
  task automatic drain(input logic [5:0] left, input logic [5:0] erased, input int gap = 3);
    if (!left[5]) begin
      $fatal(1, "carrier 5 ends every drain");
    end
    drains++;
    cycle(.start(1'b1), .read(1'b1), .what("drain start"));
    idle(gap);
    for (int carrier = 0; carrier < 5; carrier++) begin
      if (left[carrier]) begin
        cycle(.done(carrier), .erased(erased[carrier]), .read($urandom_range(0, 1)),
              .what("burst end"));
        idle(gap);
      end
    end
    cycle(.done(5), .erased(erased[5]), .read(1'b1), .what("update cycle"));
    update_reads++;
    cycle(.read(1'b1), .what("cycle after the update"));
    idle(gap);
  endtask

  // drain_start alone moves FRAMES on, here without drains to reach a wide count quickly
  task automatic advance_frames(input int count);
    for (int index = 0; index < count; index++) begin
      cycle(.start(1'b1));
    end
    idle(2);
  endtask

  task automatic core_reset(input int cycles);
    drain_start  = 1'b0;
    carrier_done = '0;
    core_access  = 1'b0;
    rst_n        = 1'b0;
    expected     = '0;
    frames       = '0;
    drain_bits   = '0;
    repeat (cycles) begin
      @(posedge clk);
    end
    #1;
    rst_n = 1'b1;
  endtask

  initial begin
    core_reset(3);

    // reset value, read in the first cycle after the reset
    cycle(.read(1'b1), .what("first cycle after reset"));
    idle(4);

    // every carrier with a burst, then patterns with skipped carriers
    drain(6'b111111, 6'b000000);
    drain(6'b111111, 6'b101001);
    drain(6'b110101, 6'b110100, 1);
    drain(6'b100000, 6'b000000, 0);
    drain(6'b100000, 6'b100000, 5);
    drain(6'b111111, 6'b111111);
    drain(6'b101110, 6'b001010, 0);

    // FRAMES past 16 bits, so that the field wraps
    advance_frames(65534 - int'(frames));
    drain(6'b111111, 6'b010101);
    drain(6'b111111, 6'b101010);
    drain(6'b101011, 6'b100001);

    // a core reset in mid-drain leaves the register at zero, and the cut drain's bits stay out
    // of the next one
    drains++;
    cycle(.start(1'b1), .read(1'b1), .what("drain start"));
    cycle(.done(0), .erased(1'b1));
    cycle(.done(1), .erased(1'b1));
    cycle(.done(2), .erased(1'b1), .read(1'b1), .what("burst end"));
    core_reset(2);
    cycle(.read(1'b1), .what("first cycle after reset"));
    idle(3);
    drain(6'b111000, 6'b101000);

    // random patterns and gaps, reads in most cycles
    read_percent = 70;
    for (int index = 0; index < 24; index++) begin
      drain(6'($urandom_range(0, 63)) | 6'b100000, 6'($urandom_range(0, 63)), $urandom_range(0, 3));
    end

    $display("erased_last: %0d drains, %0d reads in the cycle of an update", drains, update_reads);
    if (update_reads == 0) begin
      $error("no read met an update");
    end
    $display("erased_last: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #10ms;
    $error("watchdog");
    $finish;
  end

endmodule
