// =============================================================================
// scan_shift_tb.sv   Scan shift through every chain of the netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int  CHAINS       = 9;
  localparam int  CFG_CHAIN    = 8;
  localparam int  MAX_CYCLES   = 16384;
  localparam int  GUARD        = 64;
  localparam real PERIOD_NS    = 40.0;
  localparam real CFG_PHASE_NS = 13.0;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic        clk_core  = 1'b0;
  logic        clk_cfg   = 1'b0;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic        test_mode;
  logic        scan_en;
  logic [8:0]  scan_in;
  wire  [8:0]  scan_out;
  wire         desc_in_ready;
  wire         rel_out_valid;
  wire  [39:0] rel_out_data;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;

  yurt_dls dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_n),
    .desc_in_valid (1'b0),
    .desc_in_ready (desc_in_ready),
    .desc_in_data  (80'd0),
    .rel_out_valid (rel_out_valid),
    .rel_out_ready (1'b1),
    .rel_out_data  (rel_out_data),
    .tod           (32'd0),
    .cfg_req       (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (12'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // clk_cfg runs at the same period with an offset, so the two domains never
  // share an edge.
  always #(PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #(CFG_PHASE_NS);
    forever #(PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;
  end

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------

  int chain_length [CHAINS];
  int flush_cycles;
  int total_cycles;
  int longest;
  int seed;
  bit settings_ok;

  // Plusargs are read into a scalar, because Verilator drops a value read
  // straight into an array element.
  string key;
  int    given_length;

  initial begin
    settings_ok = 1'b1;
    longest     = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      key          = $sformatf("chain_length_%0d=%%d", chain);
      given_length = 0;
      if (!$value$plusargs(key, given_length)) begin
        $display("SCAN FAIL chain %0d: no +chain_length_%0d given", chain, chain);
        settings_ok = 1'b0;
      end else if (given_length < 1) begin
        $display("SCAN FAIL chain %0d: length %0d is not a chain", chain, given_length);
        settings_ok = 1'b0;
      end
      chain_length[chain] = given_length;
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // Zeros, ones, then a random stream long enough to pass every chain twice
    flush_cycles = longest + GUARD;
    total_cycles = 2 * flush_cycles + 2 * longest + GUARD;
    if (total_cycles > MAX_CYCLES) begin
      $display("SCAN FAIL longest chain %0d needs %0d cycles, above the limit of %0d",
               longest, total_cycles, MAX_CYCLES);
      settings_ok = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Shift mode
  // ---------------------------------------------------------------------------

  initial begin
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    scan_in    = '0;
  end

  // ---------------------------------------------------------------------------
  // Stimulus and capture
  // ---------------------------------------------------------------------------

  bit   stimulus [CHAINS][MAX_CYCLES];
  logic response [CHAINS][MAX_CYCLES];
  bit   chain_done [CHAINS];

  // Each chain shifts on the falling edge of its own clock: scan_out is read
  // first, then the next bit goes onto scan_in for the coming rising edge.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire         shift_clock = (chain == CFG_CHAIN) ? clk_cfg : clk_core;
    int          cycle       = 0;
    logic [30:0] prbs;

    initial
      chain_done[chain] = 1'b0;

    always @(negedge shift_clock) begin
      if (cycle == 0)
        prbs = 31'(seed * 7919 + chain * 104729 + 1);
      if (cycle < total_cycles) begin
        response[chain][cycle] = scan_out[chain];
        if (cycle < flush_cycles)
          stimulus[chain][cycle] = 1'b0;
        else if (cycle < 2 * flush_cycles)
          stimulus[chain][cycle] = 1'b1;
        else begin
          stimulus[chain][cycle] = prbs[30];
          prbs                   = {prbs[29:0], prbs[30] ^ prbs[27]};
        end
        scan_in[chain] <= stimulus[chain][cycle];
        cycle          <= cycle + 1;
      end else begin
        chain_done[chain] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Check
  // ---------------------------------------------------------------------------

  // Output at cycle n must equal the input of cycle n - L from cycle L on.
  function automatic int mismatches(int chain, int delay, int first);
    int count;
    count = 0;
    for (int cycle = first; cycle < total_cycles; cycle++)
      if (response[chain][cycle] !== logic'(stimulus[chain][cycle - delay]))
        count++;
    return count;
  endfunction

  // Length that best explains the output over the random stream
  function automatic int best_length(int chain);
    int best;
    int best_count;
    int count;
    best       = 0;
    best_count = total_cycles;
    for (int delay = 1; delay <= longest + GUARD; delay++) begin
      count = mismatches(chain, delay, 2 * flush_cycles + longest);
      if (count < best_count) begin
        best       = delay;
        best_count = count;
      end
    end
    return (best_count == 0) ? best : -1;
  endfunction

  int failed_chains;

  task automatic check_chain(int chain);
    int length;
    int unknown;
    int wrong;
    int first_unknown;
    int first_wrong;
    int guess;
    length        = chain_length[chain];
    unknown       = 0;
    wrong         = 0;
    first_unknown = -1;
    first_wrong   = -1;

    for (int cycle = length; cycle < total_cycles; cycle++) begin
      if ($isunknown(response[chain][cycle])) begin
        unknown++;
        if (first_unknown < 0)
          first_unknown = cycle;
      end else if (response[chain][cycle] !== logic'(stimulus[chain][cycle - length])) begin
        wrong++;
        if (first_wrong < 0)
          first_wrong = cycle;
      end
    end

    if (unknown == 0 && wrong == 0) begin
      $display("SCAN PASS chain %0d: %0d flops, %0d cycles compared",
               chain, length, total_cycles - length);
      return;
    end

    failed_chains++;
    if (unknown > 0)
      $display("SCAN FAIL chain %0d: scan_out unknown in %0d of %0d cycles after the flush, first at cycle %0d",
               chain, unknown, total_cycles - length, first_unknown);
    if (wrong > 0)
      $display("SCAN FAIL chain %0d: scan_out differs from scan_in %0d cycles earlier in %0d cycles, first at cycle %0d",
               chain, length, wrong, first_wrong);
    guess = best_length(chain);
    if (guess > 0 && guess != length)
      $display("SCAN FAIL chain %0d: length %0d expected, scan_out follows scan_in at %0d cycles",
               chain, length, guess);
    else if (guess < 0)
      $display("SCAN FAIL chain %0d: scan_out follows scan_in at no delay up to %0d cycles",
               chain, longest + GUARD);
  endtask

  initial begin
    failed_chains = 0;
    #1;
    if (!settings_ok)
      $fatal(1, "SCAN FAIL settings");

    #((total_cycles + 2) * PERIOD_NS + CFG_PHASE_NS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!chain_done[chain]) begin
        $display("SCAN FAIL chain %0d: shift did not finish", chain);
        failed_chains++;
      end else begin
        check_chain(chain);
      end
    end

    if (failed_chains > 0)
      $fatal(1, "SCAN FAIL %0d of %0d chains", failed_chains, CHAINS);
    $display("SCAN PASS");
    $finish;
  end

endmodule
