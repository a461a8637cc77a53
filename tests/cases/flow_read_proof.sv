// =============================================================================
// flow_read_proof.sv   Order stage and flow table, top of an equivalence job
// =============================================================================

module flow_read_proof (
  input  logic        clk,
  input  logic        rst_n,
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
  input  logic [31:0] flow_update_time
);

  logic        flow_port0_enable;
  logic        flow_port0_write;
  logic [3:0]  flow_port0_mask;
  logic [8:0]  flow_port0_addr;
  logic [31:0] flow_port0_wdata;
  logic        flow_port1_enable;
  logic [8:0]  flow_port1_addr;
  logic [31:0] flow_port1_rdata;

  dls_order u_order (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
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

  dls_sram_512x32 #(
    .PORT0_READS (1'b0),
    .PORT1_GATED (1'b0)
  ) u_flow (
    .clk          (clk),
    .scan_en      (1'b0),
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

endmodule
