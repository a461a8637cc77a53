// ============================================================================
// dls_release.sv   Bucket detach, list walk, free list and release port
// ============================================================================

module dls_release #(
  parameter int NUM_LINKS = 40
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // pick
  input  logic                      grant_valid,
  input  logic                      grant_current,
  input  logic [5:0]                grant_link,
  input  logic [5:0]                grant_slot,
  output logic                      grant_take,

  // wheel occupancy look-up, shared with the enqueue
  output logic                      lookup_valid,
  output logic [5:0]                lookup_link,
  output logic [5:0]                lookup_slot,
  input  logic                      lookup_hit,

  // enqueue
  input  logic                      entry_read_valid,
  input  logic [5:0]                entry_read_link,
  input  logic [5:0]                entry_read_slot,
  input  logic                      inflight_valid,
  input  logic                      inflight_early,
  input  logic [5:0]                inflight_link,
  input  logic [5:0]                inflight_slot,
  input  logic                      next_write_valid,
  input  logic [9:0]                next_write_addr,
  input  logic [15:0]               next_write_data,
  input  logic                      alloc_pulse,
  output logic                      spare_valid,
  output logic [9:0]                spare_index,

  // u_bucket port 1
  output logic [NUM_LINKS/8-1:0]    bucket_read_enable,
  output logic [8:0]                bucket_read_addr,
  input  logic [32*NUM_LINKS/8-1:0] bucket_read_data,

  // u_desc port 1
  output logic [1:0]                desc_read_enable,
  output logic [8:0]                desc_read_addr,
  input  logic [31:0]               desc0_read_data,
  input  logic [31:0]               desc1_read_data,

  // u_next port 0 (write only) and port 1
  output logic                      next_port0_enable,
  output logic [9:0]                next_port0_addr,
  output logic [15:0]               next_port0_wdata,
  output logic                      next_port1_enable,
  output logic [9:0]                next_port1_addr,
  input  logic [15:0]               next_port1_rdata,

  // release port
  output logic                      rel_out_valid,
  input  logic                      rel_out_ready,
  output logic [39:0]               rel_out_data,

  // counters
  output logic [10:0]               free_count,
  output logic                      release_pulse
);

  localparam int BUCKET_MACROS = NUM_LINKS / 8;

  // --------------------------------------------------------------------------
  // Declarations shared by the steps below
  // --------------------------------------------------------------------------

  // entries taken and not yet walked
  logic        take_seen;
  logic [5:0]  take_link;
  logic        entry_valid;
  logic [5:0]  entry_link;
  logic [1:0]  waiting_valid;
  logic [5:0]  waiting_link  [2];
  logic [31:0] waiting_entry [2];

  // walk
  logic        walk_valid;
  logic        walk_held;
  logic [5:0]  walk_link;
  logic [9:0]  walk_index;
  logic        walk_flag;
  logic        walk_long;
  logic [9:0]  walk_remaining;
  logic [9:0]  walk_head;
  logic [9:0]  walk_tail;
  logic [10:0] walk_length;

  // reads on their way, two stages
  logic [1:0]  read_pending;
  logic [5:0]  read_link [2];
  logic [1:0]  read_flag;
  logic [1:0]  read_long;
  logic [1:0]  read_bank;

  // free list
  logic [10:0] never_used;
  logic [9:0]  free_head;
  logic [9:0]  free_tail;
  logic [10:0] free_length;
  logic [1:0]  pop_pending;
  logic [1:0]  pop_update;
  logic        push_pending;
  logic [9:0]  push_head;
  logic [9:0]  push_tail;
  logic [10:0] push_length;

  // output stage
  logic        out_direct;
  logic [39:0] out_data;
  logic        skid_valid;
  logic [39:0] skid_data;

  logic        issue;
  logic        push_fire;
  logic        push_free;
  logic        pop_fire;

  // --------------------------------------------------------------------------
  // Grant take
  // --------------------------------------------------------------------------

  // A take reads the entry and clears the occupancy bit in one cycle. Its
  // entry arrives two cycles later and needs a waiting place even if the
  // walk is busy, so a take is allowed only while the entries taken and not
  // yet walked leave one of the two places free. That count and the enqueue
  // interlocks come from flops, which keeps the clear to the occupancy
  // flops shallow.
  logic       enqueue_same_slot;
  logic       enqueue_early_link;
  logic [2:0] entries_held;
  logic       take_room;

  assign enqueue_same_slot  = inflight_valid & (inflight_link == grant_link) &
                              (inflight_slot == grant_slot);
  assign enqueue_early_link = inflight_early & (inflight_link == grant_link);

  assign entries_held = 3'(waiting_valid[0]) + 3'(waiting_valid[1]) + 3'(entry_valid) + 3'(take_seen);
  assign take_room    = entries_held <= 3'd1;
  assign grant_take   = grant_valid & grant_current & take_room & ~entry_read_valid &
                        ~enqueue_same_slot & ~enqueue_early_link;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_seen   <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      take_seen   <= grant_take;
      entry_valid <= take_seen & lookup_hit;
    end
  end

  always_ff @(posedge clk) begin
    take_link  <= grant_link;
    entry_link <= take_link;
  end

  // u_bucket port 1 and the occupancy look-up, shared with the enqueue,
  // which has priority. A grant that waits reads its entry without use; it
  // never reads a slot that the enqueue writes.
  logic grant_read;

  assign grant_read = grant_valid & ~enqueue_same_slot;

  always_comb begin
    for (int k = 0; k < BUCKET_MACROS; k++) begin
      bucket_read_enable[k] = entry_read_valid ? (entry_read_link[5:3] == 3'(k)) :
                                                 (grant_read & (grant_link[5:3] == 3'(k)));
    end
  end

  assign bucket_read_addr = entry_read_valid ? {entry_read_link[2:0], entry_read_slot} :
                                               {grant_link[2:0], grant_slot};
  assign lookup_valid     = entry_read_valid | grant_valid;
  assign lookup_link      = entry_read_valid ? entry_read_link : grant_link;
  assign lookup_slot      = entry_read_valid ? entry_read_slot : grant_slot;

  // --------------------------------------------------------------------------
  // Entry arrival and waiting places
  // --------------------------------------------------------------------------

  // A grant whose occupancy bit was already clear brings no entry and is
  // dropped here.
  logic [31:0] arrive_entry;

  always_comb begin
    arrive_entry = '0;
    for (int k = 0; k < BUCKET_MACROS; k++) begin
      arrive_entry = arrive_entry | (bucket_read_data[32*k +: 32] & {32{entry_link[5:3] == 3'(k)}});
    end
  end

  // the oldest entry is walked first
  logic        start_ready;
  logic [5:0]  start_link;
  logic [31:0] start_entry;
  logic        start;

  assign start_ready = ~walk_valid & (waiting_valid[0] | entry_valid);
  assign start_link  = waiting_valid[0] ? waiting_link[0]  : entry_link;
  assign start_entry = waiting_valid[0] ? waiting_entry[0] : arrive_entry;

  logic       arrive_waits;
  logic [1:0] waiting_after_start;

  assign arrive_waits        = entry_valid & ~(start & ~waiting_valid[0]);
  assign waiting_after_start = start & waiting_valid[0] ? {1'b0, waiting_valid[1]} : waiting_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_valid <= '0;
    end else begin
      waiting_valid <= waiting_after_start | {arrive_waits & waiting_after_start[0],
                                              arrive_waits & ~waiting_after_start[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (start && waiting_valid[0]) begin
      waiting_link[0]  <= waiting_link[1];
      waiting_entry[0] <= waiting_entry[1];
    end
    if (arrive_waits && !waiting_after_start[0]) begin
      waiting_link[0]  <= entry_link;
      waiting_entry[0] <= arrive_entry;
    end
    if (arrive_waits && waiting_after_start[0]) begin
      waiting_link[1]  <= entry_link;
      waiting_entry[1] <= arrive_entry;
    end
  end

  // --------------------------------------------------------------------------
  // List walk
  // --------------------------------------------------------------------------

  // One descriptor every two cycles: a read of the descriptor and its
  // successor word, whose index addresses the next read straight from the
  // capture register two cycles later. A successor that cannot be read at
  // once, because the output is full or a pop has the port, is held.
  logic       next_ready;
  logic [9:0] read_index;
  logic       read_flag_now;
  logic       read_long_now;
  logic [5:0] read_link_now;
  logic       read_last;
  logic       output_room;

  assign next_ready = walk_valid & (walk_held | read_pending[1]);

  always_comb begin
    if (walk_valid) begin
      read_index    = walk_held ? walk_index : next_port1_rdata[9:0];
      read_long_now = walk_held ? walk_long  : next_port1_rdata[10];
      read_flag_now = walk_held ? walk_flag  : next_port1_rdata[11];
      read_link_now = walk_link;
      read_last     = walk_remaining == 10'd1;
    end else begin
      read_index    = start_entry[9:0];
      read_long_now = start_entry[30];
      read_flag_now = start_entry[31];
      read_link_now = start_link;
      read_last     = start_entry[29:20] == '0;
    end
  end

  // The output and skid registers hold two descriptors. A read is issued
  // only when, with no transfer, its data will still find a place.
  assign output_room = ~read_pending[0] & ~skid_valid & ~(read_pending[1] & ~out_direct);
  assign issue       = (next_ready | start_ready) & output_room & ~pop_fire & (~read_last | push_free);
  assign start       = start_ready & issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
      walk_held  <= 1'b0;
    end else if (issue) begin
      walk_valid <= ~read_last;
      walk_held  <= 1'b0;
    end else if (walk_valid && read_pending[1]) begin
      walk_held  <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      walk_link      <= start_link;
      walk_head      <= start_entry[9:0];
      walk_tail      <= start_entry[19:10];
      walk_length    <= {1'b0, start_entry[29:20]} + 11'd1;
      walk_remaining <= start_entry[29:20];
    end else if (issue) begin
      walk_remaining <= walk_remaining - 10'd1;
    end
    if (!issue && walk_valid && read_pending[1] && !walk_held) begin
      walk_index <= next_port1_rdata[9:0];
      walk_long  <= next_port1_rdata[10];
      walk_flag  <= next_port1_rdata[11];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[0], issue};
    end
  end

  always_ff @(posedge clk) begin
    read_link[0] <= read_link_now;
    read_link[1] <= read_link[0];
    read_flag    <= {read_flag[0], read_flag_now};
    read_long    <= {read_long[0], read_long_now};
    read_bank    <= {read_bank[0], read_index[0]};
  end

  assign desc_read_enable = {issue & read_index[0], issue & ~read_index[0]};
  assign desc_read_addr   = read_index[9:1];

  // --------------------------------------------------------------------------
  // Free list
  // --------------------------------------------------------------------------

  // Indices come from the never-used counter first and then from the head
  // of the free list, whose successor word is read on port 1. A walked list
  // joins the tail by one write of the tail's successor word, so a push
  // never waits for a pop in flight. A pop takes port 1 from the walk and
  // port 0 from a push in its cycle. The result of a pop that emptied the
  // list is ignored, since a push may have refilled it.
  logic list_done;

  assign list_done = issue & read_last;
  assign push_fire = push_pending & ~next_write_valid & ~pop_fire;
  assign push_free = ~push_pending | push_fire;
  assign pop_fire  = ~spare_valid & (never_used == 11'd1024) & (free_length != '0) &
                     ~pop_pending[0] & ~pop_pending[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid  <= 1'b0;
      never_used   <= '0;
      free_length  <= '0;
      pop_pending  <= '0;
      pop_update   <= '0;
      push_pending <= 1'b0;
      free_count   <= 11'd1024;
    end else begin
      if (alloc_pulse) begin
        spare_valid <= 1'b0;
      end else if (!spare_valid && never_used != 11'd1024) begin
        spare_valid <= 1'b1;
        never_used  <= never_used + 11'd1;
      end else if (pop_fire) begin
        spare_valid <= 1'b1;
      end

      pop_pending <= {pop_pending[0], pop_fire};
      pop_update  <= {pop_update[0], free_length != 11'd1};

      if (push_fire) begin
        free_length <= free_length + push_length;
      end else if (pop_fire) begin
        free_length <= free_length - 11'd1;
      end

      push_pending <= (push_pending & ~push_fire) | list_done;

      free_count <= free_count - 11'(alloc_pulse) + (push_fire ? push_length : 11'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_valid && never_used != 11'd1024) begin
      spare_index <= never_used[9:0];
    end else if (pop_fire) begin
      spare_index <= free_head;
    end

    if (push_fire && free_length == '0) begin
      free_head <= push_head;
    end else if (pop_pending[1] && pop_update[1]) begin
      free_head <= next_port1_rdata[9:0];
    end

    if (push_fire) begin
      free_tail <= push_tail;
    end

    if (list_done) begin
      push_head   <= walk_valid ? walk_head   : start_entry[9:0];
      push_tail   <= walk_valid ? walk_tail   : start_entry[19:10];
      push_length <= walk_valid ? walk_length : {1'b0, start_entry[29:20]} + 11'd1;
    end
  end

  // --------------------------------------------------------------------------
  // u_next ports
  // --------------------------------------------------------------------------

  logic push_write;

  assign push_write = push_fire & (free_length != '0);

  assign next_port0_enable = next_write_valid | push_write;
  assign next_port0_addr   = next_write_valid ? next_write_addr : free_tail;
  assign next_port0_wdata  = next_write_valid ? next_write_data : {6'd0, push_head};

  assign next_port1_enable = issue | pop_fire;
  assign next_port1_addr   = pop_fire ? free_head : read_index;

  // --------------------------------------------------------------------------
  // Release port
  // --------------------------------------------------------------------------

  // A descriptor is shown on the port straight from the capture register in
  // the cycle its data arrives, when the port is free then, which saves the
  // output register's cycle. It is copied into the output register if it
  // is not taken at once, and into the skid register if the port is busy.
  // rel_out_valid comes from a flop and rel_out_ready reaches only the
  // output and skid registers.
  logic [31:0] desc_data;
  logic [39:0] word;
  logic        arrive_late;
  logic        drain;

  assign desc_data    = read_bank[1] ? desc1_read_data : desc0_read_data;
  assign word         = {read_flag[1], read_link[1], read_long[1], desc_data[31:19], desc_data[18:0]};
  assign arrive_late  = read_pending[1] & ~out_direct;
  assign drain        = ~rel_out_valid | rel_out_ready;
  assign rel_out_data = out_direct ? word : out_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_out_valid <= 1'b0;
      out_direct    <= 1'b0;
      skid_valid    <= 1'b0;
      release_pulse <= 1'b0;
    end else begin
      release_pulse <= rel_out_valid & rel_out_ready;
      if (!drain) begin
        out_direct <= 1'b0;
        skid_valid <= skid_valid | arrive_late;
      end else if (skid_valid) begin
        rel_out_valid <= 1'b1;
        out_direct    <= 1'b0;
        skid_valid    <= arrive_late;
      end else if (arrive_late) begin
        rel_out_valid <= 1'b1;
        out_direct    <= 1'b0;
      end else begin
        rel_out_valid <= read_pending[0];
        out_direct    <= read_pending[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!drain && out_direct) begin
      out_data <= word;
    end else if (drain && skid_valid) begin
      out_data <= skid_data;
    end else if (drain && arrive_late) begin
      out_data <= word;
    end
    if (arrive_late && (skid_valid || !drain)) begin
      skid_data <= word;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // the checks are off while rst_n is low, which lint reads as a second use
  /* verilator lint_off SYNCASYNCNET */

  // free descriptors are counted exactly
  assert property (@(posedge clk) disable iff (!rst_n)
    free_count == 11'd1024 - never_used + free_length + 11'(spare_valid));

  // an arriving entry always finds the walk or a waiting place free
  assert property (@(posedge clk) disable iff (!rst_n)
    arrive_waits |-> !waiting_after_start[1]);

  // arriving data never meets a full skid register
  assert property (@(posedge clk) disable iff (!rst_n)
    arrive_late |-> !skid_valid || (drain && !skid_valid));

  // a shown descriptor is always the data arriving in that cycle
  assert property (@(posedge clk) disable iff (!rst_n)
    out_direct |-> rel_out_valid && read_pending[1]);

  // u_next is never read and written at one address in one cycle
  assert property (@(posedge clk) disable iff (!rst_n)
    !(next_port0_enable && next_port1_enable && next_port0_addr == next_port1_addr));

  // u_bucket is never read and written at one address in one cycle
  assert property (@(posedge clk) disable iff (!rst_n)
    !(entry_read_valid && grant_take));

  // successor words carry zeros above their attribute bits
  assert property (@(posedge clk) disable iff (!rst_n)
    (walk_valid && read_pending[1] && !walk_held) |-> next_port1_rdata[15:12] == 4'd0);

  // the enqueue takes an index only when one is offered
  assert property (@(posedge clk) disable iff (!rst_n)
    alloc_pulse |-> spare_valid);

  // reads of the walk are at least two cycles apart
  assert property (@(posedge clk) disable iff (!rst_n)
    issue |-> !read_pending[0]);

  /* verilator lint_on SYNCASYNCNET */

endmodule
