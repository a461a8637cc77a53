// ============================================================================
// dls_sram_256x32.sv   256x32 SRAM with read capture registers
// ============================================================================

module dls_sram_256x32 (
  input  logic        clk,

  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [3:0]  port0_mask,
  input  logic [7:0]  port0_addr,
  input  logic [31:0] port0_wdata,
  output logic [31:0] port0_rdata,

  input  logic        port1_enable,
  input  logic [7:0]  port1_addr,
  output logic [31:0] port1_rdata
);

  logic        port0_select_n;
  logic        port0_write_n;
  logic        port1_select_n;
  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        port0_read_pending;
  logic        port1_read_pending;

  assign port0_select_n = ~port0_enable;
  assign port0_write_n  = ~port0_write;
  assign port1_select_n = ~port1_enable;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (port0_select_n),
    .web0   (port0_write_n),
    .wmask0 (port0_mask),
    .addr0  (port0_addr),
    .din0   (port0_wdata),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (port1_select_n),
    .addr1  (port1_addr),
    .dout1  (macro_dout1)
  );

  // The macro drives dout only after the falling edge that follows a read and
  // goes unknown soon after each rising edge, so each capture register loads
  // only at the end of the cycle after its read, straight from the pins.
  always_ff @(posedge clk) begin
    port0_read_pending <= port0_enable & ~port0_write;
    port1_read_pending <= port1_enable;
  end

  always_ff @(posedge clk) begin
    if (port0_read_pending) begin
      port0_rdata <= macro_dout0;
    end
  end

  always_ff @(posedge clk) begin
    if (port1_read_pending) begin
      port1_rdata <= macro_dout1;
    end
  end

endmodule
