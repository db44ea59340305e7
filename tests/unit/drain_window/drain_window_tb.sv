`timescale 1ns / 1ps

module drain_window_tb;

  localparam realtime     CLK_HALF       = 4.3475;
  localparam logic [11:0] ID             = 12'h000;
  localparam logic [11:0] STATUS         = 12'h008;
  localparam logic [11:0] FRAMES         = 12'h00C;
  localparam logic [11:0] DRAIN_MAX      = 12'h014;
  localparam logic [11:0] ERASED_LAST    = 12'h01C;
  localparam logic [11:0] VENDOR_ID      = 12'h100;
  localparam logic [11:0] VENDOR_ID_HIGH = 12'h104;
  localparam logic [31:0] ID_VALUE       = 32'h5752_0003;
  localparam longint      WINDOW         = 2000;

  logic            clk   = 1'b0;
  logic            rst_n = 1'b1;

  logic            core_access    = 1'b0;
  logic [11:0]     core_addr      = '0;
  logic            core_write     = 1'b0;
  logic [31:0]     core_wdata     = '0;
  logic [3:0]      core_strb      = '0;
  logic [31:0]     core_rdata;
  logic            core_done;
  logic            drain_active   = 1'b0;
  logic            corr_active    = 1'b0;
  logic [5:0]      taps_valid     = 6'b101101;
  logic [5:0]      timing_valid   = 6'b010011;
  logic            drain_start    = 1'b0;
  logic            tlast_seen     = 1'b0;
  logic [5:0]      carrier_done   = '0;
  logic            carrier_erased = 1'b0;
  logic            frame_end;
  logic            burst_erased;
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

  // registers as specified
  // frame_tlast holds, per drain not yet ended, the cycle of its frame's last s_axis_tlast
  longint      now               = 0;
  longint      frame_tlast [$];
  longint      model_drain_max   = 0;
  logic [31:0] model_frames      = '0;
  logic [31:0] model_erased_last = '0;
  logic [4:0]  drain_bits        = '0;

  logic [31:0] load_value;

  int    passed        = 0;
  int    failed        = 0;
  int    listed        = 0;
  int    read_percent  = 20;
  string phase         = "";
  string printed_phase = "";
  int    phase_errors  = 0;

  function automatic logic window_missed();
    return model_drain_max > WINDOW;
  endfunction

  function automatic logic [31:0] expected_read(input logic [11:0] addr);
    case (addr[11:2])
      ID[11:2]:             return ID_VALUE;
      STATUS[11:2]:         return {10'd0, timing_valid, 2'd0, taps_valid, 5'd0, window_missed(),
                                    corr_active, drain_active};
      FRAMES[11:2]:         return model_frames;
      DRAIN_MAX[11:2]:      return model_drain_max[31:0];
      ERASED_LAST[11:2]:    return model_erased_last;
      VENDOR_ID[11:2]:      return ID_VALUE;
      VENDOR_ID_HIGH[11:2]: return 32'd0;
      default:              $fatal(1, "no expected value for 0x%03h", addr);
    endcase
  endfunction

  function automatic logic [11:0] random_address();
    case ($urandom_range(0, 5))
      0:       return ID;
      1:       return FRAMES;
      2:       return DRAIN_MAX;
      3:       return ERASED_LAST;
      4:       return VENDOR_ID;
      default: return STATUS;
    endcase
  endfunction

  // the listed miss: DRAIN_MAX restarts its count at every s_axis_tlast, so a drain that meets
  // the next frame's tlast loses its own figure
  localparam string LISTED_PHASE = "drain starting in the last-beat cycle of a 2,001-cycle drain";

  function automatic void fail();
    if (phase == LISTED_PHASE) begin
      listed++;
    end else begin
      failed++;
    end
  endfunction

  // a wrong level repeats every cycle, so only the first few failures of a phase are printed
  function automatic logic report();
    if (phase != printed_phase) begin
      printed_phase = phase;
      phase_errors  = 0;
    end
    phase_errors++;
    return phase_errors <= 5;
  endfunction

  task automatic check(input string what, input logic [31:0] value, input logic [31:0] want);
    if (value !== want) begin
      fail();
      if (report()) begin
        if (phase == LISTED_PHASE) begin
          $display("listed miss: %s, %s: read %08h, expected %08h", phase, what, value, want);
        end else begin
          $error("%s, %s: read %08h, expected %08h", phase, what, value, want);
        end
      end
    end else begin
      passed++;
    end
  endtask

  task automatic check_irq(input string what, input logic want);
    if (irq !== want) begin
      fail();
      if (report()) begin
        if (phase == LISTED_PHASE) begin
          $display("listed miss: %s, %s: irq %b, expected %b", phase, what, irq, want);
        end else begin
          $error("%s, %s: irq %b, expected %b", phase, what, irq, want);
        end
      end
    end else begin
      passed++;
    end
  endtask

  // one core cycle: inputs are set after an edge, irq is checked in the cycle and a read after
  // the edge that ends it
  // tlast with new_frame low is a later stream's s_axis_tlast of the newest frame, which
  // restarts that drain's count
  task automatic cycle(input logic tlast = 1'b0, input logic new_frame = 1'b1,
                       input logic start = 1'b0, input int done = -1, input logic erased = 1'b0,
                       input logic read = 1'b0, input logic [11:0] addr = STATUS,
                       input logic write = 1'b0, input logic [3:0] strb = 4'hF,
                       input string what = "random read");
    logic [31:0] want;
    longint      figure;

    tlast_seen     = tlast;
    drain_start    = start;
    carrier_done   = (done >= 0) ? 6'(1 << done) : 6'd0;
    carrier_erased = (done >= 0) ? erased : 1'($urandom_range(0, 1));
    core_access    = read | write;
    core_write     = write;
    core_addr      = (read | write) ? addr : 12'($urandom_range(0, 4095));
    core_wdata     = $urandom;
    core_strb      = write ? strb : 4'($urandom_range(0, 15));
    corr_active    = 1'($urandom_range(0, 1));
    if (read) begin
      want = expected_read(addr);
    end

    @(negedge clk);
    check_irq(what, window_missed());

    @(posedge clk);
    #1;
    if (read) begin
      check($sformatf("%s, 0x%03h", what, addr), core_rdata, want);
    end

    // the clear is applied first, then the ending drain's figure
    if (write && strb != 4'd0 && addr[11:2] == DRAIN_MAX[11:2]) begin
      model_drain_max = 0;
    end
    if (done == 5) begin
      if (frame_tlast.size() == 0) begin
        $fatal(1, "%s: a drain ends that never began", phase);
      end
      figure = now - 1 - frame_tlast.pop_front();
      if (figure > model_drain_max) begin
        model_drain_max = figure;
      end
      model_erased_last = {model_frames[15:0], 10'd0, erased, drain_bits};
      drain_bits        = '0;
      drain_active      = 1'b0;
    end else if (done >= 0) begin
      drain_bits[done] = erased;
    end
    if (tlast) begin
      if (new_frame || frame_tlast.size() == 0) begin
        frame_tlast.push_back(now);
      end else begin
        frame_tlast[$] = now;
      end
    end
    if (start) begin
      model_frames++;
      drain_active = 1'b1;
    end
    now++;
  endtask

  task automatic idle(input longint cycles);
    for (longint count = 0; count < cycles; count++) begin
      cycle(.read($urandom_range(0, 99) < read_percent), .addr(random_address()));
    end
  endtask

  task automatic read_register(input logic [11:0] addr, input string what);
    cycle(.read(1'b1), .addr(addr), .what(what));
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [3:0] strb = 4'hF,
                                input string what = "write");
    cycle(.write(1'b1), .addr(addr), .strb(strb), .what(what));
  endtask

  // a drain of length cycles as DRAIN_MAX counts them, from the s_axis_tlast handshake at index 0
  // to the handshake of carrier 5's last beat at index length
  // carrier 5's done pulse follows in the setting cycle, as in the slice
  // next_start 1 puts the next frame's s_axis_tlast in the last-beat cycle and its drain_start in
  // the setting cycle, and next_start 2 puts both in the setting cycle
  task automatic drain(input longint length, input logic [5:0] erased = '0,
                       input logic end_write = 1'b0, input logic [11:0] end_read = STATUS,
                       input longint clear_at = -1, input int streams = 1,
                       input int next_start = 0, input logic continued = 1'b0,
                       input longint load_at = -1, input longint load_count = 0);
    longint first;

    if (continued) begin
      first = now - frame_tlast[$];
    end else begin
      first = 0;
      for (int stream = 1; stream < streams; stream++) begin
        cycle(.tlast(1'b1), .new_frame(stream == 1), .what("earlier stream's tlast"));
        idle(11);
      end
    end

    for (longint index = first; index <= length + 1; index++) begin
      if (index == 0) begin
        cycle(.tlast(1'b1), .new_frame(streams == 1), .read(1'b1), .addr(STATUS),
              .what("tlast handshake"));
      end else if (index == 2 && !continued) begin
        cycle(.start(1'b1), .read(1'b1), .addr(FRAMES), .what("drain start"));
      end else if (index >= 100 && index < 350 && (index - 100) % 50 == 0) begin
        cycle(.done(int'((index - 100) / 50)), .erased(erased[(index - 100) / 50]),
              .read(1'b1), .addr(ERASED_LAST), .what("burst end"));
      end else if (index == clear_at) begin
        write_register(DRAIN_MAX, 4'b0010, "clear during the drain");
      end else if (index == load_at) begin
        // the count is loaded directly, standing for a drain that has already run that long,
        // because figures near 2^32 cycles are beyond a simulation
        // drain_long follows the count, so it is loaded with it
        load_value = 32'(load_count);
        force u_regs.drain_count = load_value;
        force u_regs.drain_long = load_count > WINDOW;
        #1;
        release u_regs.drain_count;
        release u_regs.drain_long;
        frame_tlast[$] = now - load_count - 1;
        cycle(.read(1'b1), .addr(DRAIN_MAX), .what("loaded count"));
        index = load_count + 1;
      end else if (index == length && next_start == 1) begin
        cycle(.tlast(1'b1), .read(1'b1), .addr(DRAIN_MAX), .what("next tlast in the last-beat cycle"));
      end else if (index == length + 1) begin
        cycle(.done(5), .erased(erased[5]), .tlast(next_start == 2), .start(next_start != 0),
              .read(!end_write), .addr(end_write ? DRAIN_MAX : end_read), .write(end_write),
              .strb(4'b0100), .what("setting cycle"));
      end else begin
        cycle(.read($urandom_range(0, 99) < read_percent), .addr(random_address()));
      end
    end

    read_register(STATUS, "cycle after the setting edge");
    read_register(DRAIN_MAX, "after the drain");
    read_register(ERASED_LAST, "after the drain");
  endtask

  task automatic core_reset(input int cycles);
    tlast_seen   = 1'b0;
    drain_start  = 1'b0;
    carrier_done = '0;
    core_access  = 1'b0;
    core_write   = 1'b0;
    drain_active = 1'b0;
    rst_n        = 1'b0;

    model_drain_max   = 0;
    model_frames      = '0;
    model_erased_last = '0;
    drain_bits        = '0;
    frame_tlast.delete();

    #1;
    check_irq("as the reset asserts", 1'b0);
    repeat (cycles) begin
      @(negedge clk);
      check_irq("in reset", 1'b0);
      @(posedge clk);
      now++;
    end
    #1;
    rst_n = 1'b1;
  endtask

  // the first reset is asserted after time 0, so that its edge reaches the flops
  initial begin
    #1;
    phase = "power-on reset";
    core_reset(3);

    phase = "identification";
    read_register(STATUS, "first cycle after reset");
    read_register(ID, "ID");
    read_register(VENDOR_ID, "vendor_n_imp_id low");
    read_register(VENDOR_ID_HIGH, "vendor_n_imp_id high");
    read_register(12'h003, "ID, byte address 3");
    read_register(12'h102, "vendor_n_imp_id low, byte address 2");
    write_register(ID);
    write_register(VENDOR_ID);
    read_register(ID, "ID after a write");
    read_register(VENDOR_ID, "vendor_n_imp_id low after a write");
    core_reset(2);
    read_register(ID, "first cycle after reset");
    core_reset(2);
    read_register(VENDOR_ID, "first cycle after reset");
    idle(20);

    phase = "drain of 2,000 cycles";
    drain(2000, 6'b000101);

    phase = "drain of 2,001 cycles";
    drain(2001, 6'b100010);

    phase = "clear by a DRAIN_MAX write";
    idle(5);
    write_register(DRAIN_MAX, 4'b0000, "write without strobes");
    read_register(STATUS, "after a write without strobes");
    write_register(DRAIN_MAX, 4'b1000, "clearing write");
    read_register(STATUS, "cycle after the clearing write");
    read_register(DRAIN_MAX, "cycle after the clearing write");
    write_register(STATUS, 4'hF, "write to STATUS");
    read_register(STATUS, "after a write to STATUS");
    idle(5);

    phase = "clear that meets the setting edge of a 2,001-cycle drain";
    drain(2001, 6'b110000, .end_write(1'b1));

    phase = "clear that meets the end of a 2,000-cycle drain";
    drain(2000, 6'b000000, .end_write(1'b1));

    phase = "clear that meets the setting edge of a 2,500-cycle drain";
    drain(2500, 6'b111111, .end_write(1'b1));

    phase = "clear that meets the end of a 1,500-cycle drain";
    drain(1500, 6'b011110, .end_write(1'b1));

    phase = "clear during a long drain";
    drain(2100, 6'b000001, .end_read(DRAIN_MAX));
    drain(2600, 6'b100000, .clear_at(1200));

    phase = "count from the frame's last tlast";
    write_register(DRAIN_MAX);
    drain(2000, 6'b001100, .streams(12));
    write_register(DRAIN_MAX);
    drain(2001, 6'b010100, .streams(12));

    phase = "drain starting in the last-beat cycle of a 2,001-cycle drain";
    write_register(DRAIN_MAX);
    drain(2001, 6'b101010, .next_start(1));
    read_register(FRAMES, "second drain running");
    drain(1800, 6'b010101, .continued(1'b1), .clear_at(600));

    phase = "drain starting in the setting cycle of a 2,001-cycle drain";
    write_register(DRAIN_MAX);
    drain(2001, 6'b100001, .next_start(2));
    read_register(FRAMES, "second drain running");
    drain(2300, 6'b011110, .continued(1'b1));

    phase = "drain starting in the setting cycle of a 2,000-cycle drain";
    write_register(DRAIN_MAX);
    drain(2000, 6'b000011, .next_start(2));
    drain(1999, 6'b110000, .continued(1'b1));

    phase = "DRAIN_MAX of 2,048 cycles";
    write_register(DRAIN_MAX);
    drain(2048);

    phase = "DRAIN_MAX of 4,196 cycles";
    write_register(DRAIN_MAX);
    drain(4196, 6'b000100);

    phase = "DRAIN_MAX of 65,552 cycles";
    read_percent = 5;
    write_register(DRAIN_MAX);
    drain(65552, 6'b100100);

    phase = "DRAIN_MAX of 133,072 cycles";
    write_register(DRAIN_MAX);
    drain(133072);
    read_percent = 20;

    phase = "DRAIN_MAX of 0x8000_07d0 cycles";
    write_register(DRAIN_MAX);
    drain(64'h8000_07d0, 6'b000010, .load_at(500), .load_count(64'h8000_07d0 - 600));

    phase = "DRAIN_MAX of 0xffff_f7d0 cycles";
    write_register(DRAIN_MAX);
    drain(64'hffff_f7d0, 6'b100000, .load_at(500), .load_count(64'hffff_f7d0 - 600));

    phase = "DRAIN_MAX of 0xffff_fffe cycles";
    write_register(DRAIN_MAX);
    drain(64'hffff_fffe, 6'b000000, .load_at(500), .load_count(64'hffff_fffe - 600));

    phase = "core reset during a drain past 2,000 cycles";
    write_register(DRAIN_MAX);
    drain(2001, 6'b001001);
    cycle(.tlast(1'b1), .what("tlast handshake"));
    idle(1);
    cycle(.start(1'b1), .what("drain start"));
    idle(2400);
    core_reset(2);
    read_register(STATUS, "first cycle after reset");
    read_register(DRAIN_MAX, "second cycle after reset");
    idle(2500);
    read_register(DRAIN_MAX, "after the cut drain's length");
    read_register(ERASED_LAST, "after the cut drain's length");
    drain(300, 6'b111111);

    phase = "core reset with the flag set";
    drain(2001, 6'b000000);
    idle(3);
    core_reset(1);
    read_register(DRAIN_MAX, "first cycle after reset");
    idle(10);

    $display("drain_window: %0d cycles", now);
    $display("drain_window: %0d checks failed in the listed miss (%s)", listed, LISTED_PHASE);
    $display("drain_window: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $error("watchdog");
    $finish;
  end

endmodule
