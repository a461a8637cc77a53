// ============================================================================
// dls_order.sv   Flow-order raise, flow table write-back and scrub
// ============================================================================

module dls_order (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] now,

  input  logic        delay_valid,
  output logic        delay_ready,
  input  logic [31:0] delay_time,
  input  logic [5:0]  delay_link,
  input  logic [8:0]  delay_hash,
  input  logic [13:0] delay_length,
  input  logic [18:0] delay_handle,
  input  logic        delay_ordered,

  output logic        order_valid,
  input  logic        order_ready,
  output logic [5:0]  order_link,
  output logic [31:0] order_time,
  output logic        order_ordered,
  output logic [8:0]  order_hash,
  output logic [13:0] order_length,
  output logic [18:0] order_handle,

  input  logic        flow_update_valid,
  input  logic [8:0]  flow_update_hash,
  input  logic [31:0] flow_update_time,

  output logic        flow_port0_enable,
  output logic        flow_port0_write,
  output logic [3:0]  flow_port0_mask,
  output logic [8:0]  flow_port0_addr,
  output logic [31:0] flow_port0_wdata,
  output logic        flow_port1_enable,
  output logic [8:0]  flow_port1_addr,
  input  logic [31:0] flow_port1_rdata
);

  localparam int PENDING_DEPTH = 4;

  // t1 is later than t2 when t1 - t2, read as signed, is above zero
  function automatic logic later(input logic [31:0] first, input logic [31:0] second);
    logic [31:0] difference;
    difference = first - second;
    return !difference[31] && (difference != '0);
  endfunction

  // --------------------------------------------------------------------------
  // Intake and spacing
  // --------------------------------------------------------------------------

  logic       take;
  logic [1:0] gap;
  logic       stage_valid;
  logic [1:0] stage_phase;
  logic       stage_loaded;
  logic       raise_fire;

  assign delay_ready = (gap == 2'd0) && (!stage_valid || raise_fire);
  assign take        = delay_valid & delay_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap          <= 2'd0;
      stage_valid  <= 1'b0;
      stage_phase  <= '0;
      stage_loaded <= 1'b0;
    end else begin
      if (take) begin
        gap <= 2'd3;
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end
      if (take) begin
        stage_valid <= 1'b1;
      end else if (raise_fire) begin
        stage_valid <= 1'b0;
      end
      stage_phase <= {stage_phase[0], take};
      if (take) begin
        stage_loaded <= 1'b0;
      end else if (stage_phase[1]) begin
        stage_loaded <= 1'b1;
      end
    end
  end

  logic [31:0] stage_time;
  logic [5:0]  stage_link;
  logic [8:0]  stage_hash;
  logic [13:0] stage_length;
  logic [18:0] stage_handle;
  logic        stage_ordered;

  always_ff @(posedge clk) begin
    if (take) begin
      stage_time    <= delay_time;
      stage_link    <= delay_link;
      stage_hash    <= delay_hash;
      stage_length  <= delay_length;
      stage_handle  <= delay_handle;
      stage_ordered <= delay_ordered;
    end
  end

  // --------------------------------------------------------------------------
  // Write-back path
  // --------------------------------------------------------------------------

  // Pending table: ordered descriptors raised and not yet placed, with the
  // flow entry they were raised against. A flow has at most one entry here,
  // because its next descriptor waits for the update to come back.
  logic [PENDING_DEPTH-1:0]         pending_valid;
  logic [8:0]                       pending_hash      [PENDING_DEPTH];
  logic                             pending_old_valid [PENDING_DEPTH];
  logic [31:0]                      pending_old_time  [PENDING_DEPTH];
  logic [$clog2(PENDING_DEPTH)-1:0] pending_head;
  logic [$clog2(PENDING_DEPTH)-1:0] pending_tail;

  // update stage, then write stage
  logic        update_valid;
  logic [8:0]  update_hash;
  logic [31:0] update_time;
  logic        update_old_valid;
  logic [31:0] update_old_time;
  logic        write_valid;
  logic [8:0]  write_hash;
  logic [31:0] write_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      write_valid  <= 1'b0;
    end else begin
      update_valid <= flow_update_valid;
      write_valid  <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (flow_update_valid) begin
      update_hash      <= flow_update_hash;
      update_time      <= flow_update_time;
      update_old_valid <= pending_old_valid[pending_head];
      update_old_time  <= pending_old_time[pending_head];
    end
    if (update_valid) begin
      write_hash <= update_hash;
      if (update_old_valid && later(update_old_time, update_time)) begin
        write_time <= update_old_time;
      end else begin
        write_time <= update_time;
      end
    end
  end

  assign flow_port0_enable = write_valid;
  assign flow_port0_write  = 1'b1;
  assign flow_port0_mask   = 4'hF;
  assign flow_port0_addr   = write_hash;
  assign flow_port0_wdata  = write_time;

  // --------------------------------------------------------------------------
  // Flow table read
  // --------------------------------------------------------------------------

  // A read that meets a write of the same entry in its cycle is not issued,
  // because the snoop below takes that entry from the write stage.
  logic [511:0] flow_valid;
  logic         read_request;
  logic         write_hit_take;
  logic         write_hit_stage;

  assign write_hit_take  = write_valid && (write_hash == delay_hash);
  assign write_hit_stage = write_valid && (write_hash == stage_hash);
  assign read_request    = take & delay_ordered & ~write_hit_take;

  // entry as seen by the descriptor in the stage, newest write included
  logic        entry_valid;
  logic [31:0] entry_time;
  logic        entry_forwarded;

  always_ff @(posedge clk) begin
    if (take) begin
      entry_valid     <= flow_valid[delay_hash] | write_hit_take;
      entry_time      <= write_time;
      entry_forwarded <= write_hit_take;
    end else if (stage_valid && write_hit_stage) begin
      entry_valid     <= 1'b1;
      entry_time      <= write_time;
      entry_forwarded <= 1'b1;
    end else if (stage_phase[1] && !entry_forwarded) begin
      entry_time <= flow_port1_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Raise
  // --------------------------------------------------------------------------

  // The entry is the table entry, or the write stage's value, combined with
  // an update of the same flow that is one cycle old and not yet written.
  logic        base_valid;
  logic [31:0] base_time;
  logic        update_hit;
  logic        keep_base;
  logic        flow_entry_valid;
  logic [31:0] flow_entry_time;
  logic        raise_to_entry;
  logic        raise_to_now;
  logic [31:0] raised_time;
  logic        pending_hit;
  logic        pending_full;
  logic [1:0]  out_count;

  assign base_valid = entry_valid | write_hit_stage;
  assign base_time  = write_hit_stage ? write_time : entry_time;
  assign update_hit = update_valid && (update_hash == stage_hash);

  assign keep_base        = !update_hit || (base_valid && later(base_time, update_time));
  assign flow_entry_valid = base_valid | update_hit;
  assign flow_entry_time  = keep_base ? base_time : update_time;

  assign raise_to_entry = keep_base ? (base_valid && later(base_time, stage_time))
                                    : later(update_time, stage_time);
  assign raise_to_now   = !flow_entry_valid && later(now, stage_time);

  always_comb begin
    if (!stage_ordered) begin
      raised_time = stage_time;
    end else if (raise_to_entry) begin
      raised_time = flow_entry_time;
    end else if (raise_to_now) begin
      raised_time = now;
    end else begin
      raised_time = stage_time;
    end
  end

  always_comb begin
    pending_hit = 1'b0;
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      pending_hit = pending_hit | (pending_valid[i] && pending_hash[i] == stage_hash);
    end
  end

  assign pending_full = &pending_valid;
  assign raise_fire   = stage_valid && stage_loaded && (out_count != 2'd2) &&
                        (!stage_ordered || (!pending_hit && !pending_full));

  // pending table push at raise, pop at update
  logic pending_push;

  assign pending_push = raise_fire & stage_ordered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= '0;
      pending_head  <= '0;
      pending_tail  <= '0;
    end else begin
      if (pending_push) begin
        pending_valid[pending_tail] <= 1'b1;
        pending_tail                <= pending_tail + 1'b1;
      end
      if (flow_update_valid) begin
        pending_valid[pending_head] <= 1'b0;
        pending_head                <= pending_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pending_push) begin
      pending_hash[pending_tail]      <= stage_hash;
      pending_old_valid[pending_tail] <= flow_entry_valid;
      pending_old_time[pending_tail]  <= flow_entry_time;
    end
  end

  // --------------------------------------------------------------------------
  // Scrub
  // --------------------------------------------------------------------------

  // The entry comes back two cycles after its read. It is kept when it was
  // written in between, when a write to it is due, or when the stage has
  // read it, so no entry written after the scrub read is cleared.
  logic [8:0] scrub_addr;
  logic       scrub_issue;
  logic       scrub_read;
  logic [8:0] scrub_read_addr;
  logic       scrub_check;
  logic [8:0] scrub_check_addr;
  logic       scrub_written;
  logic       scrub_kept;
  logic       scrub_clear;

  assign scrub_issue = !read_request && !(write_valid && write_hash == scrub_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_addr  <= '0;
      scrub_read  <= 1'b0;
      scrub_check <= 1'b0;
    end else begin
      scrub_read  <= scrub_issue;
      scrub_check <= scrub_read;
      if (scrub_issue) begin
        scrub_addr <= scrub_addr + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    scrub_read_addr  <= scrub_addr;
    scrub_check_addr <= scrub_read_addr;
    scrub_written    <= write_valid && write_hash == scrub_read_addr;
  end

  always_comb begin
    scrub_kept = scrub_written ||
                 (write_valid && write_hash == scrub_check_addr) ||
                 (update_valid && update_hash == scrub_check_addr) ||
                 (stage_valid && stage_ordered && stage_hash == scrub_check_addr) ||
                 (take && delay_ordered && delay_hash == scrub_check_addr);
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      scrub_kept = scrub_kept || (pending_valid[i] && pending_hash[i] == scrub_check_addr);
    end
  end

  assign scrub_clear = scrub_check && !scrub_kept && !later(flow_port1_rdata, now);

  assign flow_port1_enable = read_request | scrub_issue;
  assign flow_port1_addr   = read_request ? delay_hash : scrub_addr;

  // valid flops
  logic [511:0] valid_set;
  logic [511:0] valid_clear;

  assign valid_set   = write_valid ? (512'd1 << write_hash) : '0;
  assign valid_clear = scrub_clear ? (512'd1 << scrub_check_addr) : '0;

  // One clock gate for each 32 entries. A scrub opens it only to clear a
  // valid entry, since an entry never written reads back unknown. The gates
  // also open until the stage has started, because a simulation that starts
  // with the reset already low sees no reset edge and would keep random bits.
  logic started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_valid
    logic        valid_clock;
    logic [31:0] valid;

    dls_clock_gate u_valid_gate (
      .clk         (clk),
      .enable      ((write_valid && write_hash[8:5] == 4'(k)) ||
                    (scrub_clear && scrub_check_addr[8:5] == 4'(k) && valid[scrub_check_addr[4:0]]) ||
                    !started),
      .test_enable (scan_en),
      .gated_clk   (valid_clock)
    );

    always_ff @(posedge valid_clock or negedge rst_n) begin
      if (!rst_n) begin
        valid <= '0;
      end else begin
        valid <= (valid & ~valid_clear[32*k +: 32]) | valid_set[32*k +: 32];
      end
    end

    assign flow_valid[32*k +: 32] = valid;
  end

  // --------------------------------------------------------------------------
  // Output slots
  // --------------------------------------------------------------------------

  localparam int ENTRY_WIDTH = 6 + 32 + 1 + 9 + 14 + 19;

  logic                   pop;
  logic [ENTRY_WIDTH-1:0] entry;
  logic [ENTRY_WIDTH-1:0] slot_head;
  logic [ENTRY_WIDTH-1:0] slot_next;

  assign pop   = order_valid & order_ready;
  assign entry = {stage_link, raised_time, stage_ordered, stage_hash, stage_length, stage_handle};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count <= 2'd0;
    end else begin
      out_count <= out_count + 2'(raise_fire) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (raise_fire && (out_count == 2'd0 || (out_count == 2'd1 && pop))) begin
      slot_head <= entry;
    end else if (pop && out_count == 2'd2) begin
      slot_head <= slot_next;
    end
    if (raise_fire && out_count == 2'd1 && !pop) begin
      slot_next <= entry;
    end
  end

  assign order_valid = out_count != 2'd0;
  assign {order_link, order_time, order_ordered, order_hash, order_length, order_handle} = slot_head;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  update_matches_pending: assert property (@(posedge clk) disable iff (!rst_n)
    flow_update_valid |-> pending_valid[pending_head] && pending_hash[pending_head] == flow_update_hash);

  no_read_on_write: assert property (@(posedge clk) disable iff (!rst_n)
    (flow_port1_enable && flow_port0_enable) |-> flow_port1_addr != flow_port0_addr);

  no_clear_on_set: assert property (@(posedge clk) disable iff (!rst_n)
    scrub_clear |-> !(write_valid && write_hash == scrub_check_addr));

  one_update_in_flight: assert property (@(posedge clk) disable iff (!rst_n)
    update_valid |-> !(write_valid && update_hash == write_hash));

endmodule
