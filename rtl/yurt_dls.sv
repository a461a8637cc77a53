// ============================================================================
// yurt_dls.sv   Delay-line release scheduler top level
// ============================================================================

module yurt_dls #(
  parameter int NUM_LINKS = 40
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,

  input  logic        desc_in_valid,
  output logic        desc_in_ready,
  input  logic [79:0] desc_in_data,

  output logic        rel_out_valid,
  input  logic        rel_out_ready,
  output logic [39:0] rel_out_data,

  input  logic [31:0] tod,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int BUCKET_MACROS = NUM_LINKS / 8;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic cfg_rst_n;

  dls_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_n)
  );

  dls_reset_sync u_cfg_reset (
    .clk         (clk_cfg),
    .rst_async_n (rst_cfg_n),
    .test_mode   (test_mode),
    .rst_sync_n  (cfg_rst_n)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Shared signals
  // --------------------------------------------------------------------------

  logic [31:0]            now;
  logic [NUM_LINKS-1:0]   link_enable;
  logic [5*NUM_LINKS-1:0] link_width;
  logic [NUM_LINKS-1:0]   link_idle;
  logic [10:0]            free_count;
  logic                   alloc_pulse;
  logic                   drop_pulse;
  logic                   enqueue_pulse;
  logic                   release_pulse;
  logic                   horizon_pulse;
  logic [5:0]             horizon_link;
  logic                   seed_write;
  logic [31:0]            seed_value;
  logic [31:0]            seed_state;

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------

  logic        ingress_valid;
  logic        ingress_ready;
  logic [31:0] ingress_arrival;
  logic [5:0]  ingress_link;
  logic [8:0]  ingress_hash;
  logic [13:0] ingress_length;
  logic [18:0] ingress_handle;

  dls_ingress #(
    .NUM_LINKS (NUM_LINKS)
  ) u_ingress (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .desc_in_valid   (desc_in_valid),
    .desc_in_ready   (desc_in_ready),
    .desc_in_data    (desc_in_data),
    .tod             (tod),
    .now             (now),
    .link_enable     (link_enable),
    .drop_pulse      (drop_pulse),
    .free_count      (free_count),
    .alloc_pulse     (alloc_pulse),
    .ingress_valid   (ingress_valid),
    .ingress_ready   (ingress_ready),
    .ingress_arrival (ingress_arrival),
    .ingress_link    (ingress_link),
    .ingress_hash    (ingress_hash),
    .ingress_length  (ingress_length),
    .ingress_handle  (ingress_handle)
  );

  // --------------------------------------------------------------------------
  // Sampler
  // --------------------------------------------------------------------------

  logic        link_read_enable;
  logic [7:0]  link_read_addr;
  logic [31:0] link_read_data;
  logic        profile_read_enable;
  logic [8:0]  profile_read_addr;
  logic [31:0] profile_read_data;

  logic        draw_valid;
  logic        draw_ready;
  logic [31:0] draw_arrival;
  logic [5:0]  draw_link;
  logic [8:0]  draw_hash;
  logic [13:0] draw_length;
  logic [18:0] draw_handle;
  logic [31:0] draw_sample;
  logic [32:0] draw_fixed_delay;
  logic [7:0]  draw_factor;
  logic        draw_ordered;

  dls_sampler u_sampler (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .ingress_valid       (ingress_valid),
    .ingress_ready       (ingress_ready),
    .ingress_arrival     (ingress_arrival),
    .ingress_link        (ingress_link),
    .ingress_hash        (ingress_hash),
    .ingress_length      (ingress_length),
    .ingress_handle      (ingress_handle),
    .link_read_enable    (link_read_enable),
    .link_read_addr      (link_read_addr),
    .link_read_data      (link_read_data),
    .profile_read_enable (profile_read_enable),
    .profile_read_addr   (profile_read_addr),
    .profile_read_data   (profile_read_data),
    .seed_write          (seed_write),
    .seed_value          (seed_value),
    .seed_state          (seed_state),
    .draw_valid          (draw_valid),
    .draw_ready          (draw_ready),
    .draw_arrival        (draw_arrival),
    .draw_link           (draw_link),
    .draw_hash           (draw_hash),
    .draw_length         (draw_length),
    .draw_handle         (draw_handle),
    .draw_sample         (draw_sample),
    .draw_fixed_delay    (draw_fixed_delay),
    .draw_factor         (draw_factor),
    .draw_ordered        (draw_ordered)
  );

  // --------------------------------------------------------------------------
  // Delay
  // --------------------------------------------------------------------------

  logic        sample_port_enable;
  logic        sample_port_write;
  logic [7:0]  sample_port_addr;
  logic [31:0] sample_port_wdata;
  logic [31:0] link_port0_rdata;

  logic        delay_valid;
  logic        delay_ready;
  logic [31:0] delay_time;
  logic [5:0]  delay_link;
  logic [8:0]  delay_hash;
  logic [13:0] delay_length;
  logic [18:0] delay_handle;
  logic        delay_ordered;

  dls_delay u_delay (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .draw_valid         (draw_valid),
    .draw_ready         (draw_ready),
    .draw_arrival       (draw_arrival),
    .draw_link          (draw_link),
    .draw_hash          (draw_hash),
    .draw_length        (draw_length),
    .draw_handle        (draw_handle),
    .draw_sample        (draw_sample),
    .draw_fixed_delay   (draw_fixed_delay),
    .draw_factor        (draw_factor),
    .draw_ordered       (draw_ordered),
    .sample_port_enable (sample_port_enable),
    .sample_port_write  (sample_port_write),
    .sample_port_addr   (sample_port_addr),
    .sample_port_wdata  (sample_port_wdata),
    .link_port0_rdata   (link_port0_rdata),
    .delay_valid        (delay_valid),
    .delay_ready        (delay_ready),
    .delay_time         (delay_time),
    .delay_link         (delay_link),
    .delay_hash         (delay_hash),
    .delay_length       (delay_length),
    .delay_handle       (delay_handle),
    .delay_ordered      (delay_ordered)
  );

  // --------------------------------------------------------------------------
  // Order
  // --------------------------------------------------------------------------

  logic        order_valid;
  logic        order_ready;
  logic [5:0]  order_link;
  logic [31:0] order_time;
  logic        order_ordered;
  logic [8:0]  order_hash;
  logic [13:0] order_length;
  logic [18:0] order_handle;
  logic        flow_update_valid;
  logic [8:0]  flow_update_hash;
  logic [31:0] flow_update_time;

  logic        flow_port0_enable;
  logic        flow_port0_write;
  logic [3:0]  flow_port0_mask;
  logic [8:0]  flow_port0_addr;
  logic [31:0] flow_port0_wdata;
  logic        flow_port1_enable;
  logic [8:0]  flow_port1_addr;
  logic [31:0] flow_port1_rdata;

  dls_order u_order (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .now               (now),
    .delay_valid       (delay_valid),
    .delay_ready       (delay_ready),
    .delay_time        (delay_time),
    .delay_link        (delay_link),
    .delay_hash        (delay_hash),
    .delay_length      (delay_length),
    .delay_handle      (delay_handle),
    .delay_ordered     (delay_ordered),
    .order_valid       (order_valid),
    .order_ready       (order_ready),
    .order_link        (order_link),
    .order_time        (order_time),
    .order_ordered     (order_ordered),
    .order_hash        (order_hash),
    .order_length      (order_length),
    .order_handle      (order_handle),
    .flow_update_valid (flow_update_valid),
    .flow_update_hash  (flow_update_hash),
    .flow_update_time  (flow_update_time),
    .flow_port0_enable (flow_port0_enable),
    .flow_port0_write  (flow_port0_write),
    .flow_port0_mask   (flow_port0_mask),
    .flow_port0_addr   (flow_port0_addr),
    .flow_port0_wdata  (flow_port0_wdata),
    .flow_port1_enable (flow_port1_enable),
    .flow_port1_addr   (flow_port1_addr),
    .flow_port1_rdata  (flow_port1_rdata)
  );

  // --------------------------------------------------------------------------
  // Enqueue
  // --------------------------------------------------------------------------

  logic                      spare_valid;
  logic [9:0]                spare_index;
  logic [5:0]                scan_link;
  logic [27:0]               scan_lag;
  logic                      scan_advanced;
  logic [5:0]                scan_cursor;
  logic                      scan_settling;
  logic                      freeze_valid;
  logic                      inflight_valid;
  logic                      inflight_early;
  logic [NUM_LINKS-1:0]      inflight_links;
  logic [5:0]                inflight_link;
  logic [5:0]                inflight_slot;
  logic                      set_valid;
  logic [63:0]               set_slots;
  logic [NUM_LINKS-1:0]      link_busy;
  logic                      lookup_valid;
  logic [5:0]                lookup_link;
  logic [5:0]                lookup_slot;
  logic                      lookup_hit;

  logic [1:0]                desc_write_enable;
  logic [8:0]                desc_write_addr;
  logic [31:0]               desc_write_data;
  logic [BUCKET_MACROS-1:0]  bucket_write_enable;
  logic [8:0]                bucket_write_addr;
  logic [31:0]               bucket_write_data;
  logic                      entry_read_valid;
  logic [5:0]                entry_read_link;
  logic [5:0]                entry_read_slot;
  logic [32*BUCKET_MACROS-1:0] bucket_read_data;
  logic                      next_write_valid;
  logic [9:0]                next_write_addr;
  logic [15:0]               next_write_data;

  dls_enqueue #(
    .NUM_LINKS (NUM_LINKS)
  ) u_enqueue (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .order_valid         (order_valid),
    .order_ready         (order_ready),
    .order_link          (order_link),
    .order_time          (order_time),
    .order_ordered       (order_ordered),
    .order_hash          (order_hash),
    .order_length        (order_length),
    .order_handle        (order_handle),
    .flow_update_valid   (flow_update_valid),
    .flow_update_hash    (flow_update_hash),
    .flow_update_time    (flow_update_time),
    .now                 (now),
    .link_width          (link_width),
    .alloc_pulse         (alloc_pulse),
    .enqueue_pulse       (enqueue_pulse),
    .horizon_pulse       (horizon_pulse),
    .horizon_link        (horizon_link),
    .spare_valid         (spare_valid),
    .spare_index         (spare_index),
    .scan_link           (scan_link),
    .scan_lag            (scan_lag),
    .scan_advanced       (scan_advanced),
    .scan_cursor         (scan_cursor),
    .scan_settling       (scan_settling),
    .freeze_valid        (freeze_valid),
    .inflight_valid      (inflight_valid),
    .inflight_early      (inflight_early),
    .inflight_links      (inflight_links),
    .inflight_link       (inflight_link),
    .inflight_slot       (inflight_slot),
    .set_valid           (set_valid),
    .set_slots           (set_slots),
    .link_busy           (link_busy),
    .lookup_hit          (lookup_hit),
    .desc_write_enable   (desc_write_enable),
    .desc_write_addr     (desc_write_addr),
    .desc_write_data     (desc_write_data),
    .bucket_write_enable (bucket_write_enable),
    .bucket_write_addr   (bucket_write_addr),
    .bucket_write_data   (bucket_write_data),
    .entry_read_valid    (entry_read_valid),
    .entry_read_link     (entry_read_link),
    .entry_read_slot     (entry_read_slot),
    .bucket_read_data    (bucket_read_data),
    .next_write_valid    (next_write_valid),
    .next_write_addr     (next_write_addr),
    .next_write_data     (next_write_data)
  );

  // --------------------------------------------------------------------------
  // Wheel and pick
  // --------------------------------------------------------------------------

  logic                   grant_valid;
  logic                   grant_current;
  logic [5:0]             grant_link;
  logic [NUM_LINKS-1:0]   grant_links;
  logic [5:0]             grant_slot;
  logic [63:0]            grant_slots;
  logic                   grant_take;
  logic [NUM_LINKS-1:0]   due;
  logic [6*NUM_LINKS-1:0] due_slot;

  dls_wheel #(
    .NUM_LINKS (NUM_LINKS)
  ) u_wheel (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .now            (now),
    .link_width     (link_width),
    .scan_link      (scan_link),
    .scan_lag       (scan_lag),
    .scan_advanced  (scan_advanced),
    .scan_cursor    (scan_cursor),
    .scan_settling  (scan_settling),
    .freeze_valid   (freeze_valid),
    .inflight_links (inflight_links),
    .inflight_link  (inflight_link),
    .inflight_slot  (inflight_slot),
    .set_valid      (set_valid),
    .set_slots      (set_slots),
    .link_busy      (link_busy),
    .lookup_valid   (lookup_valid),
    .lookup_link    (lookup_link),
    .lookup_slot    (lookup_slot),
    .lookup_hit     (lookup_hit),
    .grant_take     (grant_take),
    .grant_links    (grant_links),
    .grant_slots    (grant_slots),
    .due            (due),
    .due_slot       (due_slot),
    .link_idle      (link_idle)
  );

  dls_pick #(
    .NUM_LINKS (NUM_LINKS)
  ) u_pick (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .due           (due),
    .due_slot      (due_slot),
    .grant_take    (grant_take),
    .grant_valid   (grant_valid),
    .grant_current (grant_current),
    .grant_link    (grant_link),
    .grant_links   (grant_links),
    .grant_slot    (grant_slot),
    .grant_slots   (grant_slots)
  );

  // --------------------------------------------------------------------------
  // Release
  // --------------------------------------------------------------------------

  logic [BUCKET_MACROS-1:0] bucket_read_enable;
  logic [8:0]               bucket_read_addr;
  logic [1:0]               desc_read_enable;
  logic [8:0]               desc_read_addr;
  logic [31:0]              desc0_read_data;
  logic [31:0]              desc1_read_data;
  logic                     next_port0_enable;
  logic [9:0]               next_port0_addr;
  logic [15:0]              next_port0_wdata;
  logic                     next_port1_enable;
  logic [9:0]               next_port1_addr;
  logic [15:0]              next_port1_rdata;

  dls_release #(
    .NUM_LINKS (NUM_LINKS)
  ) u_release (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .grant_valid        (grant_valid),
    .grant_current      (grant_current),
    .grant_link         (grant_link),
    .grant_slot         (grant_slot),
    .grant_take         (grant_take),
    .lookup_valid       (lookup_valid),
    .lookup_link        (lookup_link),
    .lookup_slot        (lookup_slot),
    .lookup_hit         (lookup_hit),
    .entry_read_valid   (entry_read_valid),
    .entry_read_link    (entry_read_link),
    .entry_read_slot    (entry_read_slot),
    .inflight_valid     (inflight_valid),
    .inflight_early     (inflight_early),
    .inflight_link      (inflight_link),
    .inflight_slot      (inflight_slot),
    .next_write_valid   (next_write_valid),
    .next_write_addr    (next_write_addr),
    .next_write_data    (next_write_data),
    .alloc_pulse        (alloc_pulse),
    .spare_valid        (spare_valid),
    .spare_index        (spare_index),
    .bucket_read_enable (bucket_read_enable),
    .bucket_read_addr   (bucket_read_addr),
    .bucket_read_data   (bucket_read_data),
    .desc_read_enable   (desc_read_enable),
    .desc_read_addr     (desc_read_addr),
    .desc0_read_data    (desc0_read_data),
    .desc1_read_data    (desc1_read_data),
    .next_port0_enable  (next_port0_enable),
    .next_port0_addr    (next_port0_addr),
    .next_port0_wdata   (next_port0_wdata),
    .next_port1_enable  (next_port1_enable),
    .next_port1_addr    (next_port1_addr),
    .next_port1_rdata   (next_port1_rdata),
    .rel_out_valid      (rel_out_valid),
    .rel_out_ready      (rel_out_ready),
    .rel_out_data       (rel_out_data),
    .free_count         (free_count),
    .release_pulse      (release_pulse)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic        link_port0_enable;
  logic        link_port0_write;
  logic [7:0]  link_port0_addr;
  logic [31:0] link_port0_wdata;
  logic        profile_port0_enable;
  logic        profile_port0_write;
  logic [8:0]  profile_port0_addr;
  logic [31:0] profile_port0_wdata;
  logic [31:0] profile_port0_rdata;

  dls_regs #(
    .NUM_LINKS (NUM_LINKS)
  ) u_regs (
    .clk_cfg              (clk_cfg),
    .rst_cfg_n            (cfg_rst_n),
    .cfg_req              (cfg_req),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_ack              (cfg_ack),
    .cfg_rdata            (cfg_rdata),
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .core_reset_n         (rst_core_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .link_enable          (link_enable),
    .link_width           (link_width),
    .link_idle            (link_idle),
    .seed_write           (seed_write),
    .seed_value           (seed_value),
    .seed_state           (seed_state),
    .enqueue_pulse        (enqueue_pulse),
    .release_pulse        (release_pulse),
    .drop_pulse           (drop_pulse),
    .horizon_pulse        (horizon_pulse),
    .horizon_link         (horizon_link),
    .free_count           (free_count),
    .sample_port_enable   (sample_port_enable),
    .sample_port_write    (sample_port_write),
    .sample_port_addr     (sample_port_addr),
    .sample_port_wdata    (sample_port_wdata),
    .link_port0_enable    (link_port0_enable),
    .link_port0_write     (link_port0_write),
    .link_port0_addr      (link_port0_addr),
    .link_port0_wdata     (link_port0_wdata),
    .link_port0_rdata     (link_port0_rdata),
    .profile_port0_enable (profile_port0_enable),
    .profile_port0_write  (profile_port0_write),
    .profile_port0_addr   (profile_port0_addr),
    .profile_port0_wdata  (profile_port0_wdata),
    .profile_port0_rdata  (profile_port0_rdata),
    .link_read_enable     (link_read_enable),
    .link_read_addr       (link_read_addr),
    .profile_read_enable  (profile_read_enable),
    .profile_read_addr    (profile_read_addr)
  );

  // --------------------------------------------------------------------------
  // Ingress memories
  // --------------------------------------------------------------------------

  dls_sram_512x32 u_profile (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .port0_enable (profile_port0_enable),
    .port0_write  (profile_port0_write),
    .port0_mask   (4'hf),
    .port0_addr   (profile_port0_addr),
    .port0_wdata  (profile_port0_wdata),
    .port0_rdata  (profile_port0_rdata),
    .port1_enable (profile_read_enable),
    .port1_addr   (profile_read_addr),
    .port1_rdata  (profile_read_data)
  );

  dls_sram_512x32 #(
    .PORT0_READS (1'b0),
    .PORT1_GATED (1'b0)
  ) u_flow (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .port0_enable (flow_port0_enable),
    .port0_write  (flow_port0_write),
    .port0_mask   (flow_port0_mask),
    .port0_addr   (flow_port0_addr),
    .port0_wdata  (flow_port0_wdata),
    .port0_rdata  (),
    .port1_enable (flow_port1_enable),
    .port1_addr   (flow_port1_addr),
    .port1_rdata  (flow_port1_rdata)
  );

  dls_sram_256x32 u_link (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .port0_enable (link_port0_enable),
    .port0_write  (link_port0_write),
    .port0_mask   (4'hf),
    .port0_addr   (link_port0_addr),
    .port0_wdata  (link_port0_wdata),
    .port0_rdata  (link_port0_rdata),
    .port1_enable (link_read_enable),
    .port1_addr   (link_read_addr),
    .port1_rdata  (link_read_data)
  );

  // --------------------------------------------------------------------------
  // Descriptor memories
  // --------------------------------------------------------------------------

  dls_sram_512x32 #(
    .PORT0_READS (1'b0)
  ) u_desc_0 (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .port0_enable (desc_write_enable[0]),
    .port0_write  (1'b1),
    .port0_mask   (4'hf),
    .port0_addr   (desc_write_addr),
    .port0_wdata  (desc_write_data),
    .port0_rdata  (),
    .port1_enable (desc_read_enable[0]),
    .port1_addr   (desc_read_addr),
    .port1_rdata  (desc0_read_data)
  );

  dls_sram_512x32 #(
    .PORT0_READS (1'b0)
  ) u_desc_1 (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .port0_enable (desc_write_enable[1]),
    .port0_write  (1'b1),
    .port0_mask   (4'hf),
    .port0_addr   (desc_write_addr),
    .port0_wdata  (desc_write_data),
    .port0_rdata  (),
    .port1_enable (desc_read_enable[1]),
    .port1_addr   (desc_read_addr),
    .port1_rdata  (desc1_read_data)
  );

  // one 16-bit successor word across both macros
  dls_sram_1024x8 #(
    .PORT0_READS (1'b0)
  ) u_next_0 (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .port0_enable (next_port0_enable),
    .port0_write  (1'b1),
    .port0_mask   (1'b1),
    .port0_addr   (next_port0_addr),
    .port0_wdata  (next_port0_wdata[7:0]),
    .port0_rdata  (),
    .port1_enable (next_port1_enable),
    .port1_addr   (next_port1_addr),
    .port1_rdata  (next_port1_rdata[7:0])
  );

  dls_sram_1024x8 #(
    .PORT0_READS (1'b0)
  ) u_next_1 (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .port0_enable (next_port0_enable),
    .port0_write  (1'b1),
    .port0_mask   (1'b1),
    .port0_addr   (next_port0_addr),
    .port0_wdata  (next_port0_wdata[15:8]),
    .port0_rdata  (),
    .port1_enable (next_port1_enable),
    .port1_addr   (next_port1_addr),
    .port1_rdata  (next_port1_rdata[15:8])
  );

  // --------------------------------------------------------------------------
  // Bucket memories, one for each eight links
  // --------------------------------------------------------------------------

  if (BUCKET_MACROS > 0) begin : g_bucket_0
    dls_sram_512x32 #(
      .PORT0_READS (1'b0)
    ) u_bucket_0 (
      .clk          (clk_core),
      .scan_en      (scan_en),
      .port0_enable (bucket_write_enable[0]),
      .port0_write  (1'b1),
      .port0_mask   (4'hf),
      .port0_addr   (bucket_write_addr),
      .port0_wdata  (bucket_write_data),
      .port0_rdata  (),
      .port1_enable (bucket_read_enable[0]),
      .port1_addr   (bucket_read_addr),
      .port1_rdata  (bucket_read_data[0*32 +: 32])
    );
  end

  if (BUCKET_MACROS > 1) begin : g_bucket_1
    dls_sram_512x32 #(
      .PORT0_READS (1'b0)
    ) u_bucket_1 (
      .clk          (clk_core),
      .scan_en      (scan_en),
      .port0_enable (bucket_write_enable[1]),
      .port0_write  (1'b1),
      .port0_mask   (4'hf),
      .port0_addr   (bucket_write_addr),
      .port0_wdata  (bucket_write_data),
      .port0_rdata  (),
      .port1_enable (bucket_read_enable[1]),
      .port1_addr   (bucket_read_addr),
      .port1_rdata  (bucket_read_data[1*32 +: 32])
    );
  end

  if (BUCKET_MACROS > 2) begin : g_bucket_2
    dls_sram_512x32 #(
      .PORT0_READS (1'b0)
    ) u_bucket_2 (
      .clk          (clk_core),
      .scan_en      (scan_en),
      .port0_enable (bucket_write_enable[2]),
      .port0_write  (1'b1),
      .port0_mask   (4'hf),
      .port0_addr   (bucket_write_addr),
      .port0_wdata  (bucket_write_data),
      .port0_rdata  (),
      .port1_enable (bucket_read_enable[2]),
      .port1_addr   (bucket_read_addr),
      .port1_rdata  (bucket_read_data[2*32 +: 32])
    );
  end

  if (BUCKET_MACROS > 3) begin : g_bucket_3
    dls_sram_512x32 #(
      .PORT0_READS (1'b0)
    ) u_bucket_3 (
      .clk          (clk_core),
      .scan_en      (scan_en),
      .port0_enable (bucket_write_enable[3]),
      .port0_write  (1'b1),
      .port0_mask   (4'hf),
      .port0_addr   (bucket_write_addr),
      .port0_wdata  (bucket_write_data),
      .port0_rdata  (),
      .port1_enable (bucket_read_enable[3]),
      .port1_addr   (bucket_read_addr),
      .port1_rdata  (bucket_read_data[3*32 +: 32])
    );
  end

  if (BUCKET_MACROS > 4) begin : g_bucket_4
    dls_sram_512x32 #(
      .PORT0_READS (1'b0)
    ) u_bucket_4 (
      .clk          (clk_core),
      .scan_en      (scan_en),
      .port0_enable (bucket_write_enable[4]),
      .port0_write  (1'b1),
      .port0_mask   (4'hf),
      .port0_addr   (bucket_write_addr),
      .port0_wdata  (bucket_write_data),
      .port0_rdata  (),
      .port1_enable (bucket_read_enable[4]),
      .port1_addr   (bucket_read_addr),
      .port1_rdata  (bucket_read_data[4*32 +: 32])
    );
  end

  if (BUCKET_MACROS > 5) begin : g_bucket_5
    dls_sram_512x32 #(
      .PORT0_READS (1'b0)
    ) u_bucket_5 (
      .clk          (clk_core),
      .scan_en      (scan_en),
      .port0_enable (bucket_write_enable[5]),
      .port0_write  (1'b1),
      .port0_mask   (4'hf),
      .port0_addr   (bucket_write_addr),
      .port0_wdata  (bucket_write_data),
      .port0_rdata  (),
      .port1_enable (bucket_read_enable[5]),
      .port1_addr   (bucket_read_addr),
      .port1_rdata  (bucket_read_data[5*32 +: 32])
    );
  end

endmodule
