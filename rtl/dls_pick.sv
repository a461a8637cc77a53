// ============================================================================
// dls_pick.sv   Round-robin choice among due links
// ============================================================================

module dls_pick #(
  parameter int NUM_LINKS = 40
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [NUM_LINKS-1:0]   due,
  input  logic [6*NUM_LINKS-1:0] due_slot,

  input  logic                   grant_take,
  output logic                   grant_valid,
  output logic                   grant_current,
  output logic [5:0]             grant_link,
  output logic [NUM_LINKS-1:0]   grant_links,
  output logic [5:0]             grant_slot,
  output logic [63:0]            grant_slots
);

  // --------------------------------------------------------------------------
  // Lowest request as a one-hot word, through a prefix-or tree
  // --------------------------------------------------------------------------

  function automatic logic [NUM_LINKS-1:0] lowest_one(input logic [NUM_LINKS-1:0] bits);
    logic [NUM_LINKS-1:0] below;
    below = bits << 1;
    for (int step = 1; step < NUM_LINKS; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  // A granted link stays masked until the cycle after the release engine
  // has cleared its occupancy bit, because the tile's due flag is one
  // cycle behind that clear.
  logic [NUM_LINKS-1:0] mask;
  logic [NUM_LINKS-1:0] after_last;
  logic                 take_seen;
  logic [5:0]           take_link;

  logic [NUM_LINKS-1:0] request;
  logic [NUM_LINKS-1:0] request_after;
  logic [NUM_LINKS-1:0] winner;
  logic                 any_request;
  logic [5:0]           winner_link;
  logic [5:0]           winner_slot;
  logic [NUM_LINKS-1:0] winner_after;

  assign request       = due & ~mask;
  assign request_after = request & after_last;
  assign any_request   = |request;
  assign winner        = (|request_after) ? lowest_one(request_after) : lowest_one(request);

  // link number and slot of the winner, as and-or trees
  always_comb begin
    winner_link = '0;
    winner_slot = '0;
    for (int n = 0; n < NUM_LINKS; n++) begin
      winner_link = winner_link | (6'(n) & {6{winner[n]}});
      winner_slot = winner_slot | (due_slot[6*n +: 6] & {6{winner[n]}});
    end
  end

  // links above the winner have priority next time
  always_comb begin
    winner_after = winner << 1;
    for (int step = 1; step < NUM_LINKS; step = step * 2) begin
      winner_after = winner_after | (winner_after << step);
    end
  end

  // --------------------------------------------------------------------------
  // Grant register
  // --------------------------------------------------------------------------

  // A standing grant stays current while its link's registered due slot is
  // still the granted one. A descriptor placed into an earlier bucket of the
  // link makes it stale, and it is then dropped and the pick chooses again.
  logic                 load;
  logic                 drop;
  logic [5:0]           standing_slot;
  logic                 standing_due;

  assign drop = grant_valid & ~grant_current;
  assign load = ~grant_valid | grant_take | drop;

  always_comb begin
    standing_slot = '0;
    for (int n = 0; n < NUM_LINKS; n++) begin
      standing_slot = standing_slot | (due_slot[6*n +: 6] & {6{grant_links[n]}});
    end
  end

  assign standing_due = |(due & grant_links);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_current <= 1'b0;
    end else begin
      grant_current <= load | (standing_due & (standing_slot == grant_slot));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      after_last  <= '0;
    end else if (load) begin
      grant_valid <= any_request;
      if (any_request) begin
        after_last <= winner_after;
      end
    end
  end

  // The one-hot link and slot let each occupancy flop clear through one
  // gate at the take.
  always_ff @(posedge clk) begin
    if (load && any_request) begin
      grant_link  <= winner_link;
      grant_links <= winner;
      grant_slot  <= winner_slot;
      grant_slots <= 64'd1 << winner_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Mask
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_seen <= 1'b0;
      take_link <= '0;
      mask      <= '0;
    end else begin
      take_seen <= grant_take;
      take_link <= grant_link;
      for (int n = 0; n < NUM_LINKS; n++) begin
        if (load && winner[n]) begin
          mask[n] <= 1'b1;
        end else if ((take_seen && take_link == 6'(n)) || (drop && grant_links[n])) begin
          mask[n] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // the checks are off while rst_n is low, which lint reads as a second use
  /* verilator lint_off SYNCASYNCNET */

  // at most the granted link and the link taken last cycle are masked
  assert property (@(posedge clk) disable iff (!rst_n)
    $countones(mask) <= 2);

  // a take only consumes a standing, current grant
  assert property (@(posedge clk) disable iff (!rst_n)
    grant_take |-> grant_valid && grant_current);

  // the granted link stays masked until it is taken
  assert property (@(posedge clk) disable iff (!rst_n)
    grant_valid |-> |(mask & grant_links));

  // the one-hot link matches the link number
  assert property (@(posedge clk) disable iff (!rst_n)
    grant_valid |-> grant_links == (NUM_LINKS'(1) << grant_link));

  /* verilator lint_on SYNCASYNCNET */

endmodule
