// ============================================================================
// b1_cone.sv   Terms of the B1 register change, on B0's nets
// ============================================================================

// Inputs are register outputs of B0 and B0 nets that already compute the
// ingress's admission test and the decodes of addresses 0x000 and 0x001
// (the *_term inputs, which the b1_reused_* modules combine). The terms are
// ORed into the next state of read_data bits 1, 8, 12, 13 and 15 by
// b1_merge.
module b1_cone (
  input  logic [4:0] full_term,
  input  logic [4:0] address_0_term,
  input  logic [4:0] address_1_term,
  input  logic       accessing,
  input  logic       access_write,
  input  logic       access_wdata_1,
  input  logic       store_full_seen,
  output logic       store_full_next,
  output logic [4:0] term
);

  logic full;
  logic address_0;
  logic address_1;
  logic select_id;
  logic select_status;
  logic clear;

  // The compare of free_count and pending, and the two address decodes,
  // that B0 already makes, so that the change adds none of its own
  b1_reused_full u_full (
    .term (full_term),
    .full (full)
  );

  b1_reused_address_0 u_address_0 (
    .term      (address_0_term),
    .address_0 (address_0)
  );

  b1_reused_address_1 u_address_1 (
    .term      (address_1_term),
    .address_1 (address_1)
  );

  // A register cycle at address 0x000 or 0x001 is accessing alone, since
  // neither address targets a memory
  assign select_id     = accessing && address_0;
  assign select_status = accessing && address_1;
  assign clear         = select_status && access_write && access_wdata_1;

  assign store_full_next = full || (store_full_seen && !clear);

  // STATUS[1] = store_full_seen, ID[15:8] = 0xB1
  assign term[0] = select_status && store_full_seen;
  assign term[1] = select_id;
  assign term[2] = select_id;
  assign term[3] = select_id;
  assign term[4] = select_id;

endmodule
