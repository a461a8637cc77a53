// =============================================================================
// scrub_tb.sv   Flow-table scrub after 2^31 ns of time of day
// =============================================================================

`timescale 1ns/1ps

module scrub_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam real CORE_PERIOD_NS = 9.6;
  localparam real CFG_PERIOD_NS  = 20.0;
  localparam real CFG_PHASE_NS   = 1.3;
  localparam real RESET_NS       = 200.0;
  localparam int  ACK_TIMEOUT    = 400;
  localparam int  FAIL_LIMIT     = 8;

  // tod steps by the largest amount below 16 ns at every clk_core edge, and
  // starts so that it also wraps modulo 2^32 during the idle time
  localparam logic [31:0] TOD_STEP   = 32'd15;
  localparam logic [31:0] TOD_START  = 32'hC000_0000;
  localparam longint      WRAP_NS    = 64'd1 << 31;
  localparam longint      PAST_NS    = 64'd100_000;
  localparam longint      REPORT_NS  = 64'd1 << 28;

  localparam int          WIDTH        = 10;
  localparam logic [31:0] BUCKET_NS    = 32'd1 << WIDTH;
  localparam int          PIPE_NS      = 480;
  localparam int          ALLOWANCE_NS = 400;
  localparam int          WAIT_NS      = 200_000;

  // Flow A is scrubbed, flow B checks that raises still work after the wrap
  localparam logic [5:0]  LINK_A     = 6'd5;
  localparam logic [5:0]  LINK_B1    = 6'd12;
  localparam logic [5:0]  LINK_B2    = 6'd13;
  localparam logic [8:0]  HASH_A     = 9'h1A5;
  localparam logic [8:0]  HASH_B     = 9'h0C3;
  localparam logic [31:0] DELAY_A    = 32'd5_000;
  localparam logic [31:0] DELAY_B1   = 32'd30_000;
  localparam logic [31:0] DELAY_B2   = 32'd5_000;
  localparam logic [13:0] LENGTH     = 14'd64;

  localparam int HANDLE_A1 = 1;
  localparam int HANDLE_B1 = 2;
  localparam int HANDLE_A2 = 3;
  localparam int HANDLE_B2 = 4;
  localparam int HANDLES   = 4;

  // Register addresses
  localparam logic [11:0] SEED          = 12'h002;
  localparam logic [11:0] ENQUEUE_COUNT = 12'h003;
  localparam logic [11:0] RELEASE_COUNT = 12'h004;
  localparam logic [11:0] DROP_COUNT    = 12'h005;
  localparam logic [11:0] FREE_COUNT    = 12'h006;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic        clk_core      = 1'b0;
  logic        clk_cfg       = 1'b0;
  logic        rst_core_n    = 1'b1;
  logic        rst_cfg_n     = 1'b1;
  logic        desc_in_valid = 1'b0;
  wire         desc_in_ready;
  logic [79:0] desc_in_data  = '0;
  wire         rel_out_valid;
  logic        rel_out_ready = 1'b1;
  wire  [39:0] rel_out_data;
  logic [31:0] tod           = TOD_START;
  logic        cfg_req       = 1'b0;
  logic        cfg_write     = 1'b0;
  logic [11:0] cfg_addr      = '0;
  logic [31:0] cfg_wdata     = '0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire  [8:0]  scan_out;

  yurt_dls dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_n),
    .desc_in_valid (desc_in_valid),
    .desc_in_ready (desc_in_ready),
    .desc_in_data  (desc_in_data),
    .rel_out_valid (rel_out_valid),
    .rel_out_ready (rel_out_ready),
    .rel_out_data  (rel_out_data),
    .tod           (tod),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  int          fail_count = 0;
  bit          offering   = 1'b0;
  logic [79:0] offer_data;
  bit          accepted   [HANDLES + 1];
  logic [31:0] accept_tod [HANDLES + 1];
  bit          released   [HANDLES + 1];
  logic [31:0] release_tod  [HANDLES + 1];
  logic [39:0] release_data [HANDLES + 1];
  int          release_total = 0;

  function automatic void fail(input string text);
    fail_count++;
    $display("SCRUB FAIL %s", text);
    if (fail_count >= FAIL_LIMIT)
      $fatal(1, "SCRUB FAIL %0d errors, stopping", fail_count);
  endfunction

  function automatic int signed_diff(input logic [31:0] first, input logic [31:0] second);
    return int'(signed'(first - second));
  endfunction

  function automatic logic [31:0] bucket_start(input logic [31:0] time_ns);
    return time_ns & ~(BUCKET_NS - 32'd1);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks and time of day
  // ---------------------------------------------------------------------------

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #(CFG_PHASE_NS);
    forever #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;
  end

  always @(posedge clk_core)
    tod <= tod + TOD_STEP;

  // ---------------------------------------------------------------------------
  // Descriptor and release ports
  // ---------------------------------------------------------------------------

  always @(posedge clk_core) begin
    int handle;
    if (rst_core_n && offering && desc_in_valid && desc_in_ready === 1'b1) begin
      handle             = int'(offer_data[18:0]);
      accepted[handle]   = 1'b1;
      accept_tod[handle] = tod;
      offering           = 1'b0;
      desc_in_valid     <= 1'b0;
    end
    if (rst_core_n && rel_out_valid === 1'b1 && rel_out_ready) begin
      handle = int'(rel_out_data[18:0]);
      release_total++;
      if (handle < 1 || handle > HANDLES) begin
        fail($sformatf("release of unknown handle %0d", handle));
      end else if (released[handle]) begin
        fail($sformatf("handle %0d released twice", handle));
      end else begin
        released[handle]     = 1'b1;
        release_tod[handle]  = tod;
        release_data[handle] = rel_out_data;
        $display("INFO %0.1f ns: handle %0d released at tod %08h, horizon flag %0d",
                 $realtime, handle, tod, rel_out_data[39]);
      end
    end
  end

  // Offered at a rising edge, with the arrival time that the next edge samples
  task automatic offer(input int handle, input logic [5:0] link, input logic [8:0] hash,
                       output logic [31:0] arrival);
    int cycles;
    @(posedge clk_core);
    arrival        = tod + TOD_STEP;
    offer_data     = {arrival, link, hash, LENGTH, 19'(handle)};
    offering       = 1'b1;
    desc_in_data  <= offer_data;
    desc_in_valid <= 1'b1;
    cycles = 0;
    while (!accepted[handle]) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > 1000) begin
        fail($sformatf("handle %0d not accepted within 1000 cycles", handle));
        offering       = 1'b0;
        desc_in_valid <= 1'b0;
        return;
      end
    end
  endtask

  // Waits until every listed handle is released or the time of day has run
  // past the deadline
  task automatic wait_released(input int first, input int last, input logic [31:0] deadline);
    bit done;
    forever begin
      @(posedge clk_core);
      done = 1'b1;
      for (int handle = first; handle <= last; handle++)
        done = done && released[handle];
      if (done || signed_diff(tod, deadline) > 0)
        return;
    end
  endtask

  // Checks one release against the window of the bucket holding due_ns
  task automatic check_release(input int handle, input logic [5:0] link, input logic [31:0] due_ns,
                               input string meaning);
    logic [31:0] low;
    logic [31:0] high;
    low  = bucket_start(due_ns);
    high = low + BUCKET_NS;
    if (signed_diff(accept_tod[handle] + PIPE_NS, high) > 0)
      high = accept_tod[handle] + PIPE_NS;
    high = high + ALLOWANCE_NS;
    if (!released[handle]) begin
      fail($sformatf("handle %0d not released within %0d ns of its window, %s",
                     handle, WAIT_NS, meaning));
      return;
    end
    if (release_data[handle][39])
      fail($sformatf("handle %0d released with the horizon flag set, %s", handle, meaning));
    if (release_data[handle][38:33] != link || release_data[handle][32:19] != LENGTH)
      fail($sformatf("handle %0d released with link %0d length %0d", handle,
                     release_data[handle][38:33], release_data[handle][32:19]));
    if (signed_diff(release_tod[handle], low) < 0)
      fail($sformatf("handle %0d released %0d ns before its window, %s", handle,
                     -signed_diff(release_tod[handle], low), meaning));
    if (signed_diff(release_tod[handle], high) > 0)
      fail($sformatf("handle %0d released %0d ns after its window, %s", handle,
                     signed_diff(release_tod[handle], high), meaning));
  endtask

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int cycles;
    rdata = '0;
    @(posedge clk_cfg);
    cfg_write <= write;
    cfg_addr  <= addr;
    cfg_wdata <= wdata;
    cfg_req   <= 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles <= ACK_TIMEOUT);
    if (cfg_ack !== 1'b1)
      fail($sformatf("no cfg_ack for address %03h", addr));
    rdata   = cfg_rdata;
    cfg_req <= 1'b0;
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (cfg_ack !== 1'b0 && cycles <= ACK_TIMEOUT);
    if (cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack stuck high after address %03h", addr));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_access(1'b0, addr, '0, data);
    if (data !== expected)
      fail($sformatf("%s reads %0d, expected %0d", what, data, expected));
  endtask

  // Ordered link with profile 0, no correlation and no serialization time, so
  // its delay is exactly its base delay
  task automatic link_setup(input logic [5:0] link, input logic [31:0] base);
    reg_write(12'h400 + 12'(4 * link), base);
    reg_write(12'h401 + 12'(4 * link), 32'h0001_0000);
    reg_write(12'h402 + 12'(4 * link), 32'd0);
    reg_write(12'h403 + 12'(4 * link), 32'd0);
    reg_write(12'h100 + 12'(link), 32'h1 | (32'(WIDTH) << 8));
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] arrival_a1;
    logic [31:0] arrival_b1;
    logic [31:0] arrival_a2;
    logic [31:0] arrival_b2;
    logic [31:0] entry_a;
    logic [31:0] entry_b;
    logic [31:0] elapsed;
    longint      idle_ns;
    longint      idle_cycles;
    longint      reported;

    foreach (accepted[handle]) begin
      accepted[handle] = 1'b0;
      released[handle] = 1'b0;
    end

    // Both resets from the start, released after their minimum length
    #0.5;
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    repeat (20) @(posedge clk_cfg);

    // Configuration
    reg_write(SEED, 32'h1234_5678);
    for (int point = 0; point < 32; point++)
      reg_write(12'h800 + 12'(point), 32'd0);
    link_setup(LINK_A, DELAY_A);
    link_setup(LINK_B1, DELAY_B1);
    link_setup(LINK_B2, DELAY_B2);

    // Flow A written once
    offer(HANDLE_A1, LINK_A, HASH_A, arrival_a1);
    entry_a = arrival_a1 + DELAY_A;
    wait_released(HANDLE_A1, HANDLE_A1, entry_a + WAIT_NS);
    check_release(HANDLE_A1, LINK_A, entry_a, "flow A first descriptor");
    $display("INFO flow A entry written with time %08h, handle %0d accepted at tod %08h",
             entry_a, HANDLE_A1, accept_tod[HANDLE_A1]);

    // Idle until the entry lies more than 2^31 ns behind tod. The wait is one
    // delay, so the bench adds nothing to each cycle but the tod step.
    idle_ns     = WRAP_NS + PAST_NS - longint'(signed_diff(tod, entry_a));
    idle_cycles = (idle_ns + longint'(TOD_STEP) - 1) / longint'(TOD_STEP);
    $display("INFO idle for %0d cycles, tod stepping %0d ns", idle_cycles, TOD_STEP);
    reported = 0;
    while (reported + REPORT_NS / longint'(TOD_STEP) < idle_cycles) begin
      reported += REPORT_NS / longint'(TOD_STEP);
      #(real'(REPORT_NS / longint'(TOD_STEP)) * CORE_PERIOD_NS);
      $display("INFO %0.0f ns: tod %08h, %0d cycles of %0d", $realtime, tod, reported, idle_cycles);
    end
    #(real'(idle_cycles - reported) * CORE_PERIOD_NS);
    @(posedge clk_core);
    elapsed = tod - entry_a;
    $display("INFO tod %08h is %0d ns past the flow A entry, 2^31 is %0d", tod, elapsed, WRAP_NS);
    if ({32'd0, elapsed} <= WRAP_NS)
      fail("tod did not pass 2^31 ns after the flow A entry");

    // Flow B raises B2 to B1's time. Flow A's entry was cleared, so A2 keeps
    // its own time.
    offer(HANDLE_B1, LINK_B1, HASH_B, arrival_b1);
    offer(HANDLE_A2, LINK_A, HASH_A, arrival_a2);
    offer(HANDLE_B2, LINK_B2, HASH_B, arrival_b2);
    entry_b = arrival_b1 + DELAY_B1;
    wait_released(HANDLE_B1, HANDLE_B2, entry_b + WAIT_NS);
    check_release(HANDLE_A2, LINK_A, arrival_a2 + DELAY_A, "flow A after the idle time");
    check_release(HANDLE_B1, LINK_B1, entry_b, "flow B first descriptor");
    check_release(HANDLE_B2, LINK_B2, entry_b, "flow B raised to its entry");

    // Counters
    reg_check(12'h200 + 12'(LINK_A), 32'd0, $sformatf("HORIZON_COUNT[%0d]", LINK_A));
    reg_check(ENQUEUE_COUNT, HANDLES, "ENQUEUE_COUNT");
    reg_check(RELEASE_COUNT, HANDLES, "RELEASE_COUNT");
    reg_check(DROP_COUNT, 32'd0, "DROP_COUNT");
    reg_check(FREE_COUNT, 32'd1024, "FREE_COUNT");
    if (release_total != HANDLES)
      fail($sformatf("%0d releases seen, expected %0d", release_total, HANDLES));

    if (fail_count != 0)
      $fatal(1, "SCRUB FAIL %0d errors", fail_count);
    $display("SCRUB PASS");
    $finish;
  end

  // Bound on the whole run, from the idle length at the largest legal step
  initial begin
    #((real'(WRAP_NS + PAST_NS) / real'(TOD_STEP)) * CORE_PERIOD_NS + 5.0e6);
    $fatal(1, "SCRUB FAIL watchdog expired");
  end

endmodule
