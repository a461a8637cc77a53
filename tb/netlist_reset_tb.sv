// =============================================================================
// netlist_reset_tb.sv   Four-state reset of the netlist from unknown state
// =============================================================================

`timescale 1ns/1ps

module netlist_reset_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam real CORE_PERIOD_NS = 9.6;
  localparam real CFG_PERIOD_NS  = 20.0;
  localparam real CFG_PHASE_NS   = 3.1;
  localparam int  CORE_RESET     = 8;
  localparam int  CFG_RESET      = 4;
  localparam real RELEASE_NS     = 1.3;
  localparam int  READY_LOW      = 2;
  localparam int  SETTLE_CYCLES  = 4;
  localparam int  WATCH_CYCLES   = 400;
  localparam int  FAIL_LIMIT     = 8;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic        clk_core = 1'b0;
  logic        clk_cfg  = 1'b0;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic [31:0] tod = 32'd0;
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
    .tod           (tod),
    .cfg_req       (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (12'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks and time of day
  // ---------------------------------------------------------------------------

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #(CFG_PHASE_NS);
    forever #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;
  end

  // tod is the simulated time in ns, changed away from the clk_core edge
  always @(negedge clk_core)
    tod <= 32'($rtoi($realtime));

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Both resets are asserted at time zero, with every register unknown, and
  // held for their minimum length plus a little, so that each release lies
  // between two edges of its clock.
  int core_edges;
  int cfg_edges;
  int core_reset_edges;
  int cfg_reset_edges;
  int core_released_edges;

  initial begin
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    fork
      #(CORE_RESET * CORE_PERIOD_NS + RELEASE_NS) rst_core_n = 1'b1;
      #(CFG_RESET * CFG_PERIOD_NS + RELEASE_NS) rst_cfg_n = 1'b1;
    join_none
  end

  initial begin
    core_edges       = 0;
    cfg_edges        = 0;
    core_reset_edges    = 0;
    cfg_reset_edges     = 0;
    core_released_edges = 0;
  end

  always @(posedge clk_core) begin
    core_edges++;
    if (rst_core_n === 1'b0)
      core_reset_edges++;
    else
      core_released_edges++;
  end

  always @(posedge clk_cfg) begin
    cfg_edges++;
    if (rst_cfg_n === 1'b0)
      cfg_reset_edges++;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int failures;
  int core_checked;
  int cfg_checked;
  int ready_high;
  int data_unknown;

  task automatic fail(string message);
    failures++;
    if (failures <= FAIL_LIMIT)
      $display("RESET FAIL at %0.1f ns: %s", $realtime, message);
  endtask

  // clk_core outputs, read on the falling edge: known from the first edge in
  // reset, desc_in_ready low until the second edge after the release,
  // rel_out_valid and scan_out low throughout.
  initial begin
    core_checked = 0;
    ready_high   = 0;
    data_unknown = 0;
  end

  always @(negedge clk_core) begin
    if (core_edges >= 1) begin
      core_checked++;
      if ($isunknown(desc_in_ready))
        fail($sformatf("desc_in_ready is %b", desc_in_ready));
      else if (desc_in_ready && core_released_edges < READY_LOW)
        fail("desc_in_ready high before the second edge after the release");
      else if (desc_in_ready)
        ready_high++;
      if (rel_out_valid !== 1'b0)
        fail($sformatf("rel_out_valid is %b", rel_out_valid));
      if (scan_out !== 9'd0)
        fail($sformatf("scan_out is %b", scan_out));
      if ($isunknown(rel_out_data) && rst_core_n === 1'b1)
        data_unknown++;
    end
  end

  // clk_cfg output: cfg_ack low from the first edge on
  always @(negedge clk_cfg) begin
    if (cfg_edges >= 1) begin
      cfg_checked++;
      if (cfg_ack !== 1'b0)
        fail($sformatf("cfg_ack is %b", cfg_ack));
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    failures    = 0;
    cfg_checked = 0;
    wait (rst_core_n === 1'b1 && rst_cfg_n === 1'b1);
    repeat (SETTLE_CYCLES + WATCH_CYCLES) @(posedge clk_core);
    @(negedge clk_core);

    if (core_reset_edges < CORE_RESET || cfg_reset_edges < CFG_RESET)
      fail($sformatf("resets held for %0d clk_core and %0d clk_cfg edges only",
                     core_reset_edges, cfg_reset_edges));
    $display("RESET INFO resets held for %0d clk_core and %0d clk_cfg edges",
             core_reset_edges, cfg_reset_edges);
    $display("RESET INFO %0d clk_core and %0d clk_cfg cycles checked, desc_in_ready high in %0d",
             core_checked, cfg_checked, ready_high);
    $display("RESET INFO rel_out_data unknown in %0d cycles after the release, cfg_rdata is %h",
             data_unknown, cfg_rdata);
    if (failures > 0)
      $fatal(1, "RESET FAIL %0d checks failed", failures);
    $display("RESET PASS");
    $finish;
  end

endmodule
