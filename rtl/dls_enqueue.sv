// ============================================================================
// dls_enqueue.sv   Bucket offset, horizon clamp and list append
// ============================================================================

module dls_enqueue #(
  parameter int NUM_LINKS = 40
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // order stage
  input  logic                      order_valid,
  output logic                      order_ready,
  input  logic [5:0]                order_link,
  input  logic [31:0]               order_time,
  input  logic                      order_ordered,
  input  logic [8:0]                order_hash,
  input  logic [13:0]               order_length,
  input  logic [18:0]               order_handle,
  output logic                      flow_update_valid,
  output logic [8:0]                flow_update_hash,
  output logic [31:0]               flow_update_time,

  input  logic [31:0]               now,
  input  logic [5*NUM_LINKS-1:0]    link_width,

  // counters
  output logic                      alloc_pulse,
  output logic                      enqueue_pulse,
  output logic                      horizon_pulse,
  output logic [5:0]                horizon_link,

  // free index from the release engine
  input  logic                      spare_valid,
  input  logic [9:0]                spare_index,

  // wheel
  output logic [5:0]                scan_link,
  input  logic [27:0]               scan_lag,
  input  logic                      scan_advanced,
  input  logic [5:0]                scan_cursor,
  input  logic                      scan_settling,
  output logic                      freeze_valid,
  output logic                      inflight_valid,
  output logic                      inflight_early,
  output logic [NUM_LINKS-1:0]      inflight_links,
  output logic [5:0]                inflight_link,
  output logic [5:0]                inflight_slot,
  output logic                      set_valid,
  output logic [63:0]               set_slots,
  output logic [NUM_LINKS-1:0]      link_busy,
  input  logic                      lookup_hit,

  // u_desc port 0
  output logic [1:0]                desc_write_enable,
  output logic [8:0]                desc_write_addr,
  output logic [31:0]               desc_write_data,

  // u_bucket port 0
  output logic [NUM_LINKS/8-1:0]    bucket_write_enable,
  output logic [8:0]                bucket_write_addr,
  output logic [31:0]               bucket_write_data,

  // u_bucket port 1, through the release engine
  output logic                      entry_read_valid,
  output logic [5:0]                entry_read_link,
  output logic [5:0]                entry_read_slot,
  input  logic [32*NUM_LINKS/8-1:0] bucket_read_data,

  // u_next port 0, through the release engine
  output logic                      next_write_valid,
  output logic [9:0]                next_write_addr,
  output logic [15:0]               next_write_data
);

  localparam int BUCKET_MACROS = NUM_LINKS / 8;

  // --------------------------------------------------------------------------
  // Offset stage
  // --------------------------------------------------------------------------

  // The descriptor waits here from its transfer until it is placed. Its
  // link's cursor keeps advancing, and the decision subtracts the advances
  // made since the snapshot of the first cycle.
  logic        offset_valid;
  logic        offset_held;
  logic [1:0]  offset_age;
  logic [5:0]  offset_link;
  logic [31:0] offset_time;
  logic        offset_ordered;
  logic [8:0]  offset_hash;
  logic [13:0] offset_length;
  logic [18:0] offset_handle;
  logic [9:0]  offset_index;
  logic [4:0]  offset_width;
  logic [31:0] offset_low_mask;
  logic [31:0] offset_high_mask;
  logic [31:0] offset_step;
  logic        offset_clamp;
  logic [31:0] offset_placed_time;

  logic        transfer;
  logic        decide;
  logic        hold;
  logic        place;

  assign order_ready = ~offset_valid & spare_valid;
  assign transfer    = order_valid & order_ready;
  assign alloc_pulse = transfer;

  // width of the offered link
  logic [4:0]  order_width;
  logic [31:0] order_low_mask;

  always_comb begin
    order_width = '0;
    for (int n = 0; n < NUM_LINKS; n++) begin
      order_width = order_width | (link_width[5*n +: 5] & {5{order_link == 6'(n)}});
    end
  end

  assign order_low_mask = ~({32{1'b1}} << order_width);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
      offset_held  <= 1'b0;
      offset_age   <= '0;
    end else if (transfer) begin
      offset_valid <= 1'b1;
      offset_held  <= 1'b0;
      offset_age   <= '0;
    end else if (offset_valid) begin
      if (place) begin
        offset_valid <= 1'b0;
        offset_held  <= 1'b0;
      end
      if (hold) begin
        offset_held <= 1'b1;
      end
      if (offset_age != 2'd2) begin
        offset_age <= offset_age + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      offset_link      <= order_link;
      offset_time      <= order_time;
      offset_ordered   <= order_ordered;
      offset_hash      <= order_hash;
      offset_length    <= order_length;
      offset_handle    <= order_handle;
      offset_index     <= spare_index;
      offset_width     <= order_width;
      offset_low_mask  <= order_low_mask;
      offset_high_mask <= {order_low_mask[25:0], 6'h3f} ^ {32{1'b1}};
      offset_step      <= {order_low_mask[25:0], 6'h3f} & ~order_low_mask;
    end
  end

  assign scan_link = offset_link;

  // --------------------------------------------------------------------------
  // Descriptor write
  // --------------------------------------------------------------------------

  logic offset_first;

  assign offset_first      = offset_valid & (offset_age == 2'd0) & ~offset_held;
  assign desc_write_enable = {offset_first & offset_index[0], offset_first & ~offset_index[0]};
  assign desc_write_addr   = offset_index[9:1];
  assign desc_write_data   = {offset_length[12:0], offset_handle};

  // --------------------------------------------------------------------------
  // Evaluation, first step: bucket distance in ns and wheel snapshot
  // --------------------------------------------------------------------------

  // The tile's lag trails now by two cycles, so the distance is taken from
  // the now of two cycles back to stay in the frame of the snapshot.
  logic [31:0] now_last;
  logic [31:0] now_prior;
  logic [31:0] now_floor;

  always_ff @(posedge clk) begin
    now_last  <= now;
    now_prior <= now_last;
  end

  assign now_floor = now_prior & ~offset_low_mask;

  // The clamp is decided once, in the first cycle, and the flow update
  // leaves at once with the clamped time. Later evaluations, after a hold
  // or an unsettled snapshot, start from that time and never clamp again.
  logic [31:0] release_time;
  logic [31:0] first_distance;
  logic        first_clamp;
  logic [31:0] first_horizon_time;

  assign release_time       = offset_first ? offset_time : offset_placed_time;
  assign first_distance     = (release_time & ~offset_low_mask) - now_floor;
  assign first_clamp        = offset_first & ~first_distance[31] &
                              (|(first_distance & offset_high_mask));
  assign first_horizon_time = now_floor + offset_step;

  always_ff @(posedge clk) begin
    if (offset_first) begin
      offset_clamp       <= first_clamp;
      offset_placed_time <= first_clamp ? first_horizon_time : offset_time;
    end
  end

  logic [31:0] step_distance;
  logic        step_clamp;
  logic [5:0]  step_bucket_now;
  logic [5:0]  step_bucket_release;
  logic [27:0] step_lag;
  logic        step_advanced;
  logic        step_settling;

  always_ff @(posedge clk) begin
    step_distance       <= first_distance;
    step_clamp          <= first_clamp;
    step_bucket_now     <= 6'(now_prior >> offset_width);
    step_bucket_release <= 6'(release_time >> offset_width);
    step_lag            <= scan_lag;
    step_advanced       <= scan_advanced;
    step_settling       <= scan_settling;
  end

  // --------------------------------------------------------------------------
  // Evaluation, second step: distance in buckets and horizon clamp
  // --------------------------------------------------------------------------

  logic [28:0] distance;

  // at s = 4 the distance has 28 bits and its sign, so 29 bits hold it
  assign distance = 29'($signed(step_distance) >>> offset_width);

  // The lag loses the advance pending at the snapshot and the advance made
  // in the snapshot's cycle, which scan_advanced shows now.
  logic [28:0] bucket_distance;
  logic        bucket_near;
  logic [5:0]  bucket_slot;
  logic [27:0] bucket_lag;
  logic        bucket_settling;

  always_ff @(posedge clk) begin
    bucket_distance <= step_clamp ? 29'd63 : distance;
    bucket_near     <= ~step_clamp & (distance[28] | (distance[27:1] == '0));
    bucket_slot     <= step_clamp ? step_bucket_now - 6'd1 : step_bucket_release;
    bucket_lag      <= step_lag - 28'(step_advanced) - 28'(scan_advanced);
    bucket_settling <= step_settling;
  end

  // --------------------------------------------------------------------------
  // Evaluation, third step: offset from the cursor and decision
  // --------------------------------------------------------------------------

  // The advance of the last cycle is taken off here, and a late descriptor
  // joins the cursor's slot as it is now.
  logic [29:0] offset_base;
  logic [29:0] offset;
  logic        late;
  logic [5:0]  target_slot;
  logic [63:0] target_slots;

  assign offset_base  = {bucket_distance[28], bucket_distance} + {2'b00, bucket_lag};
  assign offset       = offset_base - 30'(scan_advanced);
  assign late         = offset[29];
  assign target_slot  = late ? scan_cursor : bucket_slot;
  assign target_slots = late ? (64'd1 << scan_cursor) : (64'd1 << bucket_slot);

  // A width reload during the snapshot or after it makes the decision wait
  // until three settled snapshots follow.
  logic unsettled;

  assign unsettled = bucket_settling | step_settling | scan_settling;
  assign decide    = offset_valid & (offset_age == 2'd2) & ~unsettled;
  assign hold      = decide & ~late & (offset > 30'd63);
  assign place     = decide & ~hold;

  // In the cycle of the first decision the cursor of the link holds where the
  // target can be its own slot, so it never passes the slot being chosen.
  // That needs d + lag of at most one, so d of at most one, which is known a
  // cycle ahead. After a hold the target lies 61 or more slots ahead.
  assign freeze_valid = offset_valid & (offset_age == 2'd2) & ~offset_held & bucket_near;

  // --------------------------------------------------------------------------
  // Placement: entry read, occupancy look-up, writes and occupancy set
  // --------------------------------------------------------------------------

  logic [2:0]  phase;
  logic [5:0]  place_link;
  logic [5:0]  place_slot;
  logic [9:0]  place_index;
  logic        place_flag;
  logic        place_long;
  logic        place_early;
  logic [63:0] place_slots;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase             <= '0;
      flow_update_valid <= 1'b0;
      enqueue_pulse     <= 1'b0;
      horizon_pulse     <= 1'b0;
    end else begin
      phase             <= {phase[1:0], place};
      flow_update_valid <= offset_first & offset_ordered;
      enqueue_pulse     <= place;
      horizon_pulse     <= first_clamp;
    end
  end

  always_ff @(posedge clk) begin
    if (offset_first) begin
      flow_update_hash <= offset_hash;
      flow_update_time <= first_clamp ? first_horizon_time : offset_time;
      horizon_link     <= offset_link;
    end
    if (place) begin
      place_link  <= offset_link;
      place_slot  <= target_slot;
      place_index <= offset_index;
      place_flag  <= offset_clamp;
      place_long  <= offset_length[13];
      place_early <= bucket_distance[28] | (bucket_distance[27:3] == '0);
      place_slots <= target_slots;
    end
  end

  // The tiles take the link and the one-hot slot of the placement from flops
  // from its first cycle on, for the due search.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight_links <= '0;
    end else if (place) begin
      inflight_links <= NUM_LINKS'(1) << offset_link;
    end else if (phase[2]) begin
      inflight_links <= '0;
    end
  end

  // A target fewer than eight buckets ahead of the snapshot's now can lie
  // before a bucket of the link that fell due since. The release engine then
  // holds a take of the link in the second placement cycle, until the tile's
  // registered due slot has seen the enqueue.
  assign inflight_valid   = |phase;
  assign inflight_early   = phase[1] & place_early;
  assign inflight_link    = place_link;
  assign inflight_slot    = place_slot;

  // first phase: read the entry, the wheel looks up the occupancy bit
  assign entry_read_valid = phase[0];
  assign entry_read_link  = place_link;
  assign entry_read_slot  = place_slot;

  // second phase: the occupancy bit arrives
  logic append;

  always_ff @(posedge clk) begin
    if (phase[1]) begin
      append <= lookup_hit;
    end
  end

  // third phase: the entry arrives, entry and successor word are written
  // straight from it and the occupancy bit is set
  logic [31:0] entry;

  always_comb begin
    entry = '0;
    for (int k = 0; k < BUCKET_MACROS; k++) begin
      entry = entry | (bucket_read_data[32*k +: 32] & {32{place_link[5:3] == 3'(k)}});
    end
  end

  assign bucket_write_data = append ?
                             {entry[31:30], entry[29:20] + 10'd1, place_index, entry[9:0]} :
                             {place_flag, place_long, 10'd0, place_index, place_index};

  always_comb begin
    for (int k = 0; k < BUCKET_MACROS; k++) begin
      bucket_write_enable[k] = phase[2] & (place_link[5:3] == 3'(k));
    end
  end

  assign bucket_write_addr = {place_link[2:0], place_slot};
  assign next_write_valid  = phase[2] & append;
  assign next_write_addr   = entry[19:10];
  assign next_write_data   = {4'b0000, place_flag, place_long, place_index};
  assign set_valid         = phase[2];
  assign set_slots         = place_slots;

  // --------------------------------------------------------------------------
  // Links with an enqueue under way
  // --------------------------------------------------------------------------

  always_comb begin
    for (int n = 0; n < NUM_LINKS; n++) begin
      link_busy[n] = (order_valid    & (order_link  == 6'(n))) |
                     (offset_valid   & (offset_link == 6'(n))) |
                     (inflight_valid & (place_link  == 6'(n)));
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // the checks are off while rst_n is low, which lint reads as a second use
  /* verilator lint_off SYNCASYNCNET */

  // one placement at a time
  assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(phase));

  // a placement never starts while the previous one is under way
  assert property (@(posedge clk) disable iff (!rst_n)
    place |-> !inflight_valid);

  // the offset stage is only held after its first decision
  assert property (@(posedge clk) disable iff (!rst_n)
    offset_held |-> offset_valid);

  /* verilator lint_on SYNCASYNCNET */

endmodule
