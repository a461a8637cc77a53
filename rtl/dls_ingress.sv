// ============================================================================
// dls_ingress.sv   Descriptor intake, link check and admission
// ============================================================================

module dls_ingress #(
  parameter int NUM_LINKS = 40
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 desc_in_valid,
  output logic                 desc_in_ready,
  input  logic [79:0]          desc_in_data,
  input  logic [31:0]          tod,
  output logic [31:0]          now,

  input  logic [NUM_LINKS-1:0] link_enable,
  output logic                 drop_pulse,
  input  logic [10:0]          free_count,
  input  logic                 alloc_pulse,

  output logic                 ingress_valid,
  input  logic                 ingress_ready,
  output logic [31:0]          ingress_arrival,
  output logic [5:0]           ingress_link,
  output logic [8:0]           ingress_hash,
  output logic [13:0]          ingress_length,
  output logic [18:0]          ingress_handle
);

  // --------------------------------------------------------------------------
  // Time of day
  // --------------------------------------------------------------------------

  // Left out of reset on purpose, so that now already follows tod when the
  // wheel loads its cursors at the end of reset.
  always_ff @(posedge clk) begin
    now <= tod;
  end

  // --------------------------------------------------------------------------
  // Descriptor capture
  // --------------------------------------------------------------------------

  logic        captured;
  logic        captured_last;
  logic        waiting;
  logic [79:0] held_data;

  // capture register, free whenever ready is high
  always_ff @(posedge clk) begin
    if (desc_in_ready) begin
      held_data <= desc_in_data;
    end
  end

  // field split
  logic [31:0] held_arrival;
  logic [5:0]  held_link;
  logic [8:0]  held_hash;
  logic [13:0] held_length;
  logic [18:0] held_handle;

  assign held_arrival = held_data[79:48];
  assign held_link    = held_data[47:42];
  assign held_hash    = held_data[41:33];
  assign held_length  = held_data[32:19];
  assign held_handle  = held_data[18:0];

  // link check, links at or above NUM_LINKS read as disabled
  logic [63:0] link_enable_all;
  logic        link_accepted;
  logic        link_dropped;

  assign link_enable_all = 64'(link_enable);
  assign link_accepted   = captured & link_enable_all[held_link];
  assign link_dropped    = captured & ~link_enable_all[held_link];

  // --------------------------------------------------------------------------
  // Hand-over to the sampler
  // --------------------------------------------------------------------------

  logic output_free;
  logic move;
  logic waiting_next;

  assign output_free  = ~ingress_valid | ingress_ready;
  assign move         = (link_accepted | waiting) & output_free;
  assign waiting_next = (link_accepted | waiting) & ~output_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingress_valid <= 1'b0;
    end else begin
      ingress_valid <= move | (ingress_valid & ~ingress_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      ingress_arrival <= held_arrival;
      ingress_link    <= held_link;
      ingress_hash    <= held_hash;
      ingress_length  <= held_length;
      ingress_handle  <= held_handle;
    end
  end

  // --------------------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------------------

  // The decrement waits one cycle after alloc_pulse, so the credit never
  // runs ahead of free_count whether or not free_count counts the index in
  // the same cycle.
  logic [10:0] pending;
  logic        alloc_seen;
  logic        credit;

  assign credit = free_count > pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending    <= '0;
      alloc_seen <= 1'b0;
    end else begin
      alloc_seen <= alloc_pulse;
      pending    <= pending + 11'(link_accepted) - 11'(alloc_seen);
    end
  end

  // --------------------------------------------------------------------------
  // Ready and drop
  // --------------------------------------------------------------------------

  // desc_in_valid feeds only registers, so ready falls for three cycles
  // after every transfer and for one cycle after every unused ready.
  logic ready_next;

  assign ready_next = ~desc_in_ready & ~captured & ~captured_last & ~waiting_next & credit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_in_ready <= 1'b0;
      captured      <= 1'b0;
      captured_last <= 1'b0;
      waiting       <= 1'b0;
      drop_pulse    <= 1'b0;
    end else begin
      desc_in_ready <= ready_next;
      captured      <= desc_in_valid & desc_in_ready;
      captured_last <= captured;
      waiting       <= waiting_next;
      drop_pulse    <= link_dropped;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  logic transfer;

  assign transfer = desc_in_valid & desc_in_ready;

  transfer_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    desc_in_ready |-> !$past(transfer) && !$past(transfer, 2) && !$past(transfer, 3));

  pending_no_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    alloc_seen |-> (pending != '0) || link_accepted);

  capture_not_overwritten: assert property (@(posedge clk) disable iff (!rst_n)
    desc_in_ready |-> !captured && !waiting);

endmodule
