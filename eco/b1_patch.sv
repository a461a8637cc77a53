// ============================================================================
// b1_patch.sv   B1 change: its terms and their merge into B0
// ============================================================================

module b1_patch (
  input  logic [4:0] full_term,
  input  logic [4:0] address_0_term,
  input  logic [4:0] address_1_term,
  input  logic       accessing,
  input  logic       access_write,
  input  logic       access_wdata_1,
  input  logic       store_full_seen,
  input  logic [4:0] merge_in,
  output logic       store_full_next,
  output logic [4:0] merge_out
);

  logic [4:0] term;

  b1_cone u_cone (
    .full_term       (full_term),
    .address_0_term  (address_0_term),
    .address_1_term  (address_1_term),
    .accessing       (accessing),
    .access_write    (access_write),
    .access_wdata_1  (access_wdata_1),
    .store_full_seen (store_full_seen),
    .store_full_next (store_full_next),
    .term            (term)
  );

  b1_merge u_merge (
    .merge_in   (merge_in),
    .merge_term (term),
    .merge_out  (merge_out)
  );

endmodule
