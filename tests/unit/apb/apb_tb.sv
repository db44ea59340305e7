`timescale 1ns / 1ps

module apb_tb;

  localparam realtime PCLK_HALF = 10.0;
  localparam realtime CLK_HALF  = 4.3475;

  logic        pclk = 1'b0;
  logic        clk  = 1'b0;
  logic        presetn = 1'b0;
  logic        rst_n   = 1'b0;

  logic [11:0] paddr   = '0;
  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite  = 1'b0;
  logic [31:0] pwdata  = '0;
  logic [3:0]  pstrb   = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        apb_rst_n;
  logic        core_rst_n;
  logic        core_access;
  logic [11:0] core_addr;
  logic        core_write;
  logic [31:0] core_wdata;
  logic [3:0]  core_strb;
  logic [31:0] core_rdata;
  logic        core_done;

  // clocks
  always #(PCLK_HALF) pclk = ~pclk;

  initial begin
    #3.3;
    forever #(CLK_HALF) clk = ~clk;
  end

  // design
  rst_sync u_rst_core (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (1'b0),
    .rst_n     (core_rst_n)
  );

  rst_sync u_rst_apb (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (1'b0),
    .rst_n     (apb_rst_n)
  );

  apb_bridge u_bridge (
    .pclk        (pclk),
    .apb_rst_n   (apb_rst_n),
    .scan_en     (1'b0),
    .paddr       (paddr),
    .psel        (psel),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .pstrb       (pstrb),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .core_access (core_access),
    .core_addr   (core_addr),
    .core_write  (core_write),
    .core_wdata  (core_wdata),
    .core_strb   (core_strb),
    .core_rdata  (core_rdata),
    .core_done   (core_done)
  );

  // register stand-in: sixteen words, cleared by the core reset, one-cycle access
  logic [31:0] file_q [16];
  logic [31:0] file_rdata_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int index = 0; index < 16; index++) begin
        file_q[index] <= '0;
      end
    end else if (core_access & core_write) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (core_strb[lane]) begin
          file_q[core_addr[5:2]][lane*8 +: 8] <= core_wdata[lane*8 +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_access) begin
      file_rdata_q <= file_q[core_addr[5:2]];
    end
  end

  assign core_rdata = file_rdata_q;
  assign core_done  = core_access;

  // bookkeeping
  int passed = 0;
  int failed = 0;

  task automatic fail(input string text);
    failed++;
    $error("%0t: %s", $realtime, text);
  endtask

  logic [31:0] expected [16];
  realtime     core_reset_time    = 0.0;
  realtime     core_release_time  = 0.0;
  realtime     apb_reset_time     = -1.0e9;

  // transfer seen by the core side monitor
  logic        current_valid = 1'b0;
  logic        current_write;
  logic [11:0] current_addr;
  logic [31:0] current_wdata;
  logic [3:0]  current_strb;
  realtime     current_start;
  logic        current_accessed;
  logic [31:0] current_value;
  logic        current_reset_seen;

  // a transfer cut off by presetn may still reach the core once, shortly after
  logic        orphan_valid = 1'b0;
  logic        orphan_write;
  logic [11:0] orphan_addr;
  logic [31:0] orphan_wdata;
  logic [3:0]  orphan_strb;
  realtime     orphan_start;
  logic        orphan_accessed;

  int core_accesses = 0;

  // the master shares presetn, so any pulse of it during a transfer cuts the transfer off
  logic apb_reset_pulse = 1'b0;

  always @(negedge presetn) begin
    apb_reset_pulse = 1'b1;
  end

  always @(negedge rst_n) begin
    core_reset_time = $realtime;
    for (int index = 0; index < 16; index++) begin
      expected[index] = '0;
    end
    if (current_valid) begin
      current_reset_seen = 1'b1;
    end
  end

  always @(posedge rst_n) begin
    core_release_time = $realtime;
  end

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] value;
    value = old;
    for (int lane = 0; lane < 4; lane++) begin
      if (strb[lane]) begin
        value[lane*8 +: 8] = data[lane*8 +: 8];
      end
    end
    return value;
  endfunction

  // every core access must belong to an open transfer, once, issued after the last core reset
  always @(posedge clk) begin
    if (core_rst_n && core_access) begin
      core_accesses++;
      if (current_valid && !current_accessed && current_start > core_reset_time
          && core_addr[5:2] == current_addr[5:2] && core_write == current_write
          && (!current_write || (core_wdata == current_wdata && core_strb == current_strb))) begin
        current_accessed = 1'b1;
        current_value    = expected[core_addr[5:2]];
        if (current_write) begin
          expected[core_addr[5:2]] = merge(expected[core_addr[5:2]], core_wdata, core_strb);
        end
        passed++;
      end else if (orphan_valid && !orphan_accessed && orphan_start > core_reset_time
                   && $realtime - apb_reset_time < 12.0 * CLK_HALF
                   && core_addr[5:2] == orphan_addr[5:2] && core_write == orphan_write
                   && (!orphan_write || (core_wdata == orphan_wdata && core_strb == orphan_strb))) begin
        orphan_accessed = 1'b1;
        if (orphan_write) begin
          expected[core_addr[5:2]] = merge(expected[core_addr[5:2]], core_wdata, core_strb);
        end
        passed++;
      end else begin
        fail($sformatf("core access to 0x%03h (write %0b) with no open transfer behind it, or repeated",
                       core_addr, core_write));
      end
    end
  end

  // outputs stay low while the bus side is in reset
  always @(negedge pclk) begin
    if (!apb_rst_n && (pready || pslverr)) begin
      fail("pready or pslverr during the APB reset");
    end
  end

  // core side occupancy per handshake
  int core_busy_cycles = 0;
  int core_handshakes  = 0;

  always @(posedge clk) begin
    if (u_bridge.req_sync || u_bridge.ack_q) begin
      core_busy_cycles++;
    end
    if (u_bridge.req_sync && !u_bridge.req_prev_q) begin
      core_handshakes++;
    end
  end

  // transfer statistics
  int      transfers   = 0;
  int      errors      = 0;
  int      aborted     = 0;
  int      cycles_min  = 1000;
  int      cycles_max  = 0;
  int      cycles_sum  = 0;
  int      timed       = 0;
  realtime refused_after_release = 0.0;

  // one APB transfer, driven just after a rising pclk edge
  task automatic transfer(input logic write, input logic [11:0] addr, input logic [31:0] data,
                          input logic [3:0] strb, output logic [31:0] rdata, output logic error,
                          output logic cut);
    int      cycles;
    realtime start;
    logic    reset_low_at_start;

    cut   = 1'b0;
    error = 1'b0;
    rdata = '0;
    start = $realtime;
    reset_low_at_start = !rst_n && ($realtime - core_reset_time > 100.0);

    current_valid      = 1'b1;
    current_write      = write;
    current_addr       = addr;
    current_wdata      = data;
    current_strb       = strb;
    current_start      = start;
    current_accessed   = 1'b0;
    current_reset_seen = !rst_n;
    apb_reset_pulse    = 1'b0;

    paddr   = addr;
    pwrite  = write;
    pwdata  = data;
    pstrb   = write ? strb : 4'd0;
    psel    = 1'b1;
    penable = 1'b0;
    cycles  = 2;
    @(posedge pclk);
    #1;
    penable = 1'b1;

    forever begin
      @(negedge pclk);
      if (!presetn) begin
        apb_reset_pulse = 1'b1;
      end
      if (apb_reset_pulse) begin
        cut = 1'b1;
        break;
      end
      if (pready) begin
        error = pslverr;
        rdata = prdata;
        @(posedge pclk);
        #1;
        break;
      end
      @(posedge pclk);
      #1;
      cycles++;
      if (cycles > 400) begin
        fail("transfer never ended");
        break;
      end
    end

    psel    = 1'b0;
    penable = 1'b0;
    transfers++;

    if (cut) begin
      aborted++;
      orphan_valid    = 1'b1;
      orphan_write    = write;
      orphan_addr     = addr;
      orphan_wdata    = data;
      orphan_strb     = strb;
      orphan_start    = start;
      orphan_accessed = current_accessed;
    end else if (!error) begin
      if (!current_accessed) begin
        fail($sformatf("transfer to 0x%03h ended without a core access", addr));
      end else if (!write && rdata != current_value) begin
        fail($sformatf("read 0x%03h gave %08h, expected %08h", addr, rdata, current_value));
      end else begin
        passed++;
      end
      if (!current_reset_seen && start - core_release_time > 400.0) begin
        cycles_min = (cycles < cycles_min) ? cycles : cycles_min;
        cycles_max = (cycles > cycles_max) ? cycles : cycles_max;
        cycles_sum += cycles;
        timed++;
      end
    end else begin
      errors++;
      if (!current_reset_seen && start - core_release_time > refused_after_release) begin
        refused_after_release = start - core_release_time;
      end
      if (!(current_reset_seen || start - core_release_time < 400.0)) begin
        fail($sformatf("pslverr on 0x%03h with no core reset near it (%0.1f ns after the last release)",
                       addr, start - core_release_time));
      end else if (reset_low_at_start && cycles > 2) begin
        fail($sformatf("pslverr during a core reset took %0d cycles", cycles));
      end else begin
        passed++;
      end
    end
    current_valid = 1'b0;
  endtask

  task automatic random_transfer(output logic error, output logic cut);
    logic        write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    logic [31:0] rdata;
    write = 1'($urandom_range(0, 1));
    addr  = {6'd0, 4'($urandom_range(0, 15)), 2'($urandom_range(0, 3))};
    data  = $urandom;
    strb  = 4'($urandom_range(0, 15));
    transfer(write, addr, data, strb, rdata, error, cut);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge pclk);
    end
    #1;
  endtask

  task automatic traffic(input int count, input int max_gap);
    logic error;
    logic cut;
    for (int index = 0; index < count; index++) begin
      random_transfer(error, cut);
      if (max_gap > 0) begin
        idle($urandom_range(0, max_gap));
      end
    end
  endtask

  // an access in the first pclk cycle after a reset is released
  task automatic access_after_release();
    logic error;
    logic cut;
    random_transfer(error, cut);
  endtask

  logic [31:0] read_value;
  logic        read_error;
  logic        read_cut;
  realtime     ack_time;

  initial begin
    logic error;
    logic cut;

    for (int index = 0; index < 16; index++) begin
      expected[index] = '0;
    end

    // both resets
    #95;
    presetn = 1'b1;
    rst_n   = 1'b1;
    idle(4);

    // plain traffic, back to back and with gaps
    traffic(120, 0);
    traffic(120, 3);

    // core reset alone during a transfer, at every phase of it
    for (int step = 0; step < 48; step++) begin
      traffic(1 + step % 2, 1);
      fork
        random_transfer(error, cut);
        begin
          #(2.7 * step);
          rst_n = 1'b0;
          #(step % 4 == 0 ? 9.0 : 9.0 + 8.0 * (step % 7));
          rst_n = 1'b1;
        end
      join
      wait (rst_n);
      @(posedge pclk);
      #1;
      access_after_release();
      traffic(2, 2);
    end

    // core reset while the bus is idle, then an access at once
    for (int step = 0; step < 8; step++) begin
      traffic(1 + step % 2, 1);
      idle(3);
      rst_n = 1'b0;
      idle(1 + step % 3);
      rst_n = 1'b1;
      access_after_release();
      traffic(3, 0);
    end

    // access during a long core reset ends at once with pslverr
    rst_n = 1'b0;
    idle(8);
    traffic(6, 1);
    rst_n = 1'b1;
    access_after_release();
    traffic(4, 0);

    // APB reset alone during a transfer, at every phase of it
    for (int step = 0; step < 48; step++) begin
      traffic(1 + step % 2, 1);
      fork
        random_transfer(error, cut);
        begin
          #(2.7 * step);
          presetn = 1'b0;
          apb_reset_time = $realtime;
          @(posedge pclk);
          repeat (step % 3) begin
            @(posedge pclk);
          end
          #1;
          presetn = 1'b1;
        end
      join
      wait (presetn);
      access_after_release();
      orphan_valid = 1'b0;
      traffic(2, 2);
    end

    // core reset 0 to 3 clk cycles after the acknowledge of a read
    for (int step = 0; step < 16; step++) begin
      wait (u_bridge.core_ready);
      idle(2);
      transfer(1'b1, 12'h020, 32'h1234_5600 + step, 4'hf, read_value, read_error, read_cut);
      fork
        transfer(1'b0, 12'h020, 32'h0, 4'h0, read_value, read_error, read_cut);
        begin
          @(posedge u_bridge.ack_q);
          repeat (step % 4) begin
            @(posedge clk);
          end
          #(0.3 + 0.5 * (step / 4));
          rst_n = 1'b0;
          idle(2);
          rst_n = 1'b1;
        end
      join
      access_after_release();
      traffic(2, 0);
    end

    traffic(40, 2);
    idle(10);

    $display("apb: %0d transfers, %0d with pslverr, %0d cut by presetn, %0d core accesses",
             transfers, errors, aborted, core_accesses);
    if (timed > 0) begin
      $display("apb: pclk cycles per transfer, setup phase included: min %0d max %0d mean %0.2f",
               cycles_min, cycles_max, real'(cycles_sum) / timed);
    end
    $display("apb: latest pslverr after a core reset release: transfer started %0.1f ns after it",
             refused_after_release);
    $display("apb: clk cycles with the request or acknowledge high per handshake: mean %0.2f",
             real'(core_busy_cycles) / core_handshakes);
    $display("apb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    fail("watchdog");
    $finish;
  end

endmodule
