// ============================================================================
// dls_wheel.sv   Timing wheel: link tiles and their shared look-ups
// ============================================================================

module dls_wheel #(
  parameter int NUM_LINKS = 40
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [31:0]            now,
  input  logic [5*NUM_LINKS-1:0] link_width,

  // enqueue
  input  logic [5:0]             scan_link,
  output logic [27:0]            scan_lag,
  output logic                   scan_advanced,
  output logic [5:0]             scan_cursor,
  output logic                   scan_settling,
  input  logic                   freeze_valid,
  input  logic [NUM_LINKS-1:0]   inflight_links,
  input  logic [5:0]             inflight_link,
  input  logic [5:0]             inflight_slot,
  input  logic                   set_valid,
  input  logic [63:0]            set_slots,
  input  logic [NUM_LINKS-1:0]   link_busy,

  // occupancy look-up for the enqueue and the release
  input  logic                   lookup_valid,
  input  logic [5:0]             lookup_link,
  input  logic [5:0]             lookup_slot,
  output logic                   lookup_hit,

  // pick and release
  input  logic                   grant_take,
  input  logic [NUM_LINKS-1:0]   grant_links,
  input  logic [63:0]            grant_slots,
  output logic [NUM_LINKS-1:0]   due,
  output logic [6*NUM_LINKS-1:0] due_slot,

  // registers
  output logic [NUM_LINKS-1:0]   link_idle
);

  // --------------------------------------------------------------------------
  // Link selects
  // --------------------------------------------------------------------------

  // The enqueue freezes the link that it is evaluating, which is also the
  // link of the snapshot, so one decode serves both.
  logic [NUM_LINKS-1:0] scan_select;
  logic [NUM_LINKS-1:0] place_select;
  logic [NUM_LINKS-1:0] lookup_select;
  logic [NUM_LINKS-1:0] clear_select;

  always_comb begin
    for (int n = 0; n < NUM_LINKS; n++) begin
      scan_select[n]   = scan_link == 6'(n);
      place_select[n]  = inflight_link == 6'(n);
      lookup_select[n] = lookup_valid & (lookup_link == 6'(n));
      clear_select[n]  = grant_take & grant_links[n];
    end
  end

  // --------------------------------------------------------------------------
  // Link tiles
  // --------------------------------------------------------------------------

  logic [27:0]          lag         [NUM_LINKS];
  logic [NUM_LINKS-1:0] advanced;
  logic [5:0]           cursor      [NUM_LINKS];
  logic [NUM_LINKS-1:0] occupied;
  logic [NUM_LINKS-1:0] settling;
  logic [NUM_LINKS-1:0] lookup_hits;

  for (genvar n = 0; n < NUM_LINKS; n++) begin : g_link
    dls_link_scan u_scan (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .now           (now),
      .width         (link_width[5*n +: 5]),
      .freeze        (freeze_valid & scan_select[n]),
      .inflight      (inflight_links[n]),
      .inflight_slot (inflight_slot),
      .set_enable    (set_valid & place_select[n]),
      .set_slots     (set_slots),
      .clear_enable  (clear_select[n]),
      .clear_slots   (grant_slots),
      .lookup_enable (lookup_select[n]),
      .lookup_slot   (lookup_slot),
      .lookup_hit    (lookup_hits[n]),
      .due           (due[n]),
      .due_slot      (due_slot[6*n +: 6]),
      .lag           (lag[n]),
      .advanced      (advanced[n]),
      .cursor        (cursor[n]),
      .occupied      (occupied[n]),
      .settling      (settling[n])
    );
  end

  // --------------------------------------------------------------------------
  // Shared results
  // --------------------------------------------------------------------------

  // the hit flags are already qualified by link inside the tiles
  assign lookup_hit = |lookup_hits;

  // snapshot for the enqueue, as an and-or over the links
  always_comb begin
    scan_lag      = '0;
    scan_cursor   = '0;
    scan_advanced = 1'b0;
    scan_settling = 1'b0;
    for (int n = 0; n < NUM_LINKS; n++) begin
      scan_lag      = scan_lag      | (lag[n]    & {28{scan_select[n]}});
      scan_cursor   = scan_cursor   | (cursor[n] & {6{scan_select[n]}});
      scan_advanced = scan_advanced | (advanced[n] & scan_select[n]);
      scan_settling = scan_settling | (settling[n] & scan_select[n]);
    end
  end

  assign link_idle = ~occupied & ~link_busy;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // the checks are off while rst_n is low, which lint reads as a second use
  /* verilator lint_off SYNCASYNCNET */

  // a take clears exactly one link
  assert property (@(posedge clk) disable iff (!rst_n)
    grant_take |-> $onehot(grant_links));

  /* verilator lint_on SYNCASYNCNET */

endmodule
