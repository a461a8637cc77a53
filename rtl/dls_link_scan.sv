// ============================================================================
// dls_link_scan.sv   Occupancy, cursor and due test of one link
// ============================================================================

module dls_link_scan (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] now,
  input  logic [4:0]  width,

  // enqueue
  input  logic        freeze,
  input  logic        inflight,
  input  logic [5:0]  inflight_slot,
  input  logic        set_enable,
  input  logic [63:0] set_slots,

  // release
  input  logic        clear_enable,
  input  logic [63:0] clear_slots,

  // shared occupancy look-up
  input  logic        lookup_enable,
  input  logic [5:0]  lookup_slot,
  output logic        lookup_hit,

  // state
  output logic        due,
  output logic [5:0]  due_slot,
  output logic [27:0] lag,
  output logic        advanced,
  output logic [5:0]  cursor,
  output logic        occupied,
  output logic        settling
);

  // --------------------------------------------------------------------------
  // Lowest set bit, as a balanced tree of six levels
  // --------------------------------------------------------------------------

  function automatic logic [5:0] lowest_set(input logic [63:0] bits);
    logic [63:0] valid;
    logic [5:0]  index [64];
    for (int n = 0; n < 64; n++) begin
      valid[n] = bits[n];
      index[n] = 6'(n);
    end
    for (int level = 0; level < 6; level++) begin
      for (int n = 0; n < (32 >> level); n++) begin
        index[n] = valid[2*n] ? index[2*n] : index[2*n+1];
        valid[n] = valid[2*n] | valid[2*n+1];
      end
    end
    return index[0];
  endfunction

  // --------------------------------------------------------------------------
  // Bits of a count step, with a carry lookahead over groups of four
  // --------------------------------------------------------------------------

  // Bit n toggles when every bit below it equals run (ones for an increment,
  // zeros for a decrement). The two-level form keeps the 28-bit step short.
  function automatic logic [28:0] step_toggles(input logic [27:0] bits, input logic run);
    logic [27:0] same;
    logic [6:0]  group_all;
    logic [7:0]  group_carry;
    logic [28:0] toggles;
    same = bits ~^ {28{run}};
    for (int group = 0; group < 7; group++) begin
      group_all[group] = &same[4*group +: 4];
    end
    for (int group = 0; group < 8; group++) begin
      group_carry[group] = 1'b1;
      for (int lower = 0; lower < group; lower++) begin
        group_carry[group] = group_carry[group] & group_all[lower];
      end
    end
    for (int group = 0; group < 7; group++) begin
      toggles[4*group]     = group_carry[group];
      toggles[4*group + 1] = group_carry[group] & same[4*group];
      toggles[4*group + 2] = group_carry[group] & (&same[4*group +: 2]);
      toggles[4*group + 3] = group_carry[group] & (&same[4*group +: 3]);
    end
    toggles[28] = group_carry[7];
    return toggles;
  endfunction

  // --------------------------------------------------------------------------
  // Bucket boundary and reload
  // --------------------------------------------------------------------------

  logic [63:0] occupancy;
  logic [63:0] from_cursor;
  logic        bucket_bit;
  logic        crossed;
  logic [4:0]  width_seen;
  logic        started;

  logic        now_bit;
  logic [5:0]  now_slot;
  logic        crossing;
  logic        reload;

  assign now_bit  = now[width];
  assign now_slot = 6'(now >> width);
  assign crossing = now_bit ^ bucket_bit;

  // A new width reloads the cursor in the cycle it arrives, so the snapshot
  // of that cycle belongs to the old width and is marked unsettled.
  assign reload   = ~started | (width != width_seen);
  assign settling = reload;

  always_ff @(posedge clk) begin
    bucket_bit <= now_bit;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started    <= 1'b0;
      width_seen <= 5'd4;
      crossed    <= 1'b0;
    end else begin
      started    <= 1'b1;
      width_seen <= width;
      crossed    <= crossing & ~reload;
    end
  end

  // --------------------------------------------------------------------------
  // Cursor advance and lag
  // --------------------------------------------------------------------------

  // The lag takes each crossing and each advance one cycle late, from the
  // crossed and advanced flags, so that its 28-bit step starts from flops.
  // Every reader of the lag allows for those pending steps.
  logic        blocked;
  logic        advance;
  logic        lag_positive;
  logic        count_up;
  logic        count_down;
  logic [28:0] toggles;
  logic        lag_full;

  assign blocked      = occupancy[cursor] | (inflight & (inflight_slot == cursor));
  assign lag_positive = advanced ? (lag[27:1] != '0) : (lag != '0);
  assign advance      = ~reload & ~freeze & lag_positive & ~blocked;

  assign toggles    = step_toggles(lag, count_up);
  assign lag_full   = toggles[28] & count_up;
  assign count_up   = crossed & ~advanced;
  assign count_down = advanced & ~crossed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advanced <= 1'b0;
    end else begin
      advanced <= advance;
    end
  end

  // Clock gates. Each gate's enable is its registers' load enable, so the
  // registers behind it load on every edge they see.
  logic lag_enable;
  logic lag_clock;
  logic cursor_enable;
  logic cursor_clock;

  assign lag_enable    = reload | (count_up & ~lag_full) | count_down;
  assign cursor_enable = reload | advance;

  dls_clock_gate u_lag_gate (
    .clk         (clk),
    .enable      (lag_enable),
    .test_enable (scan_en),
    .gated_clk   (lag_clock)
  );

  dls_clock_gate u_cursor_gate (
    .clk         (clk),
    .enable      (cursor_enable),
    .test_enable (scan_en),
    .gated_clk   (cursor_clock)
  );

  always_ff @(posedge lag_clock or negedge rst_n) begin
    if (!rst_n) begin
      lag <= '0;
    end else if (reload) begin
      lag <= '0;
    end else begin
      lag <= lag ^ toggles[27:0];
    end
  end

  always_ff @(posedge cursor_clock or negedge rst_n) begin
    if (!rst_n) begin
      cursor      <= '0;
      from_cursor <= '1;
    end else if (reload) begin
      cursor      <= now_slot;
      from_cursor <= {64{1'b1}} << now_slot;
    end else begin
      cursor      <= cursor + 6'd1;
      from_cursor <= (cursor == 6'd63) ? {64{1'b1}} : (from_cursor << 1);
    end
  end

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  logic [63:0] set_bits;
  logic [63:0] clear_bits;

  assign set_bits   = set_slots & {64{set_enable}};
  assign clear_bits = clear_slots & {64{clear_enable}};

  // The gate also opens until the tile has started. The hardware needs no
  // clock to reset, but a simulation that starts with the reset already low
  // sees no reset edge and would keep random occupancy bits.
  logic occupancy_clock;

  dls_clock_gate u_occupancy_gate (
    .clk         (clk),
    .enable      (set_enable | clear_enable | ~started),
    .test_enable (scan_en),
    .gated_clk   (occupancy_clock)
  );

  always_ff @(posedge occupancy_clock or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= (occupancy & ~clear_bits) | set_bits;
    end
  end

  assign occupied = |occupancy;

  // --------------------------------------------------------------------------
  // Find-first-set from the cursor
  // --------------------------------------------------------------------------

  // A slot with an enqueue in flight counts as occupied here too, so that a
  // descriptor placed into a passed bucket is granted ahead of later buckets.
  logic [63:0] pending;
  logic [63:0] ahead;
  logic        any_ahead;
  logic [5:0]  first_slot;
  logic [5:0]  first_offset;

  assign pending      = occupancy | (set_slots & {64{inflight}});
  assign ahead        = pending & from_cursor;
  assign any_ahead    = |ahead;
  assign first_slot   = any_ahead ? lowest_set(ahead) : lowest_set(pending);
  assign first_offset = first_slot - cursor;

  // --------------------------------------------------------------------------
  // Due test
  // --------------------------------------------------------------------------

  // The lag of this cycle's now is the counter plus its pending crossing,
  // less its pending advance, plus the crossing seen now. Beyond 63 every
  // offset is due, so only the low bits are added.
  logic [6:0] lag_low;
  logic       lag_high;
  logic       due_next;

  assign lag_high = lag[27:6] != '0;
  assign lag_low  = {1'b0, lag[5:0]} + 7'(crossed) + 7'(crossing) - 7'(advanced);
  assign due_next = (occupied | inflight) & (lag_high | ({1'b0, first_offset} <= lag_low));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due <= 1'b0;
    end else begin
      due <= due_next & ~reload;
    end
  end

  always_ff @(posedge clk) begin
    due_slot <= first_slot;
  end

  // --------------------------------------------------------------------------
  // Occupancy look-up
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_hit <= 1'b0;
    end else begin
      lookup_hit <= lookup_enable & occupancy[lookup_slot];
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // the checks are off while rst_n is low, which lint reads as a second use
  /* verilator lint_off SYNCASYNCNET */

  // the release never clears a bit that the enqueue sets in the same cycle
  assert property (@(posedge clk) disable iff (!rst_n)
    !(|(set_bits & clear_bits)));

  // the registered mask follows the cursor
  assert property (@(posedge clk) disable iff (!rst_n)
    from_cursor == ({64{1'b1}} << cursor));

  // a pending advance always has a lag to take it from
  assert property (@(posedge clk) disable iff (!rst_n)
    advanced |-> lag != '0);

  /* verilator lint_on SYNCASYNCNET */

endmodule
