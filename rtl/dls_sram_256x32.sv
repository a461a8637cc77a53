// ============================================================================
// dls_sram_256x32.sv   256x32 SRAM with read capture registers
// ============================================================================

module dls_sram_256x32 #(
  parameter bit PORT0_READS = 1'b1,
  parameter bit PORT1_GATED = 1'b1
) (
  input  logic        clk,
  input  logic        scan_en,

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

  // Clock gates. The macro takes the same energy on every clock edge,
  // selected or not, so each port is clocked only in its selected cycles.
  logic clock0;
  logic clock1;

  dls_clock_gate u_clock0_gate (
    .clk         (clk),
    .enable      (port0_enable),
    .test_enable (scan_en),
    .gated_clk   (clock0)
  );

  if (PORT1_GATED) begin : g_clock1
    dls_clock_gate u_clock1_gate (
      .clk         (clk),
      .enable      (port1_enable),
      .test_enable (scan_en),
      .gated_clk   (clock1)
    );
  end else begin : g_free_clock1
    assign clock1 = clk;
  end

  assign port0_select_n = ~port0_enable;
  assign port0_write_n  = ~port0_write;
  assign port1_select_n = ~port1_enable;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clock0),
    .csb0   (port0_select_n),
    .web0   (port0_write_n),
    .wmask0 (port0_mask),
    .addr0  (port0_addr),
    .din0   (port0_wdata),
    .dout0  (macro_dout0),
    .clk1   (clock1),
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

  if (PORT0_READS) begin : g_capture0
    logic capture0_clock;

    dls_clock_gate u_capture0_gate (
      .clk         (clk),
      .enable      (port0_read_pending),
      .test_enable (scan_en),
      .gated_clk   (capture0_clock)
    );

    always_ff @(posedge capture0_clock) begin
      port0_rdata <= macro_dout0;
    end
  end else begin : g_no_capture0
    assign port0_rdata = '0;
  end

  if (PORT1_GATED) begin : g_capture1
    logic capture1_clock;

    dls_clock_gate u_capture1_gate (
      .clk         (clk),
      .enable      (port1_read_pending),
      .test_enable (scan_en),
      .gated_clk   (capture1_clock)
    );

    always_ff @(posedge capture1_clock) begin
      port1_rdata <= macro_dout1;
    end
  end else begin : g_free_capture1
    always_ff @(posedge clk) begin
      if (port1_read_pending) begin
        port1_rdata <= macro_dout1;
      end
    end
  end

endmodule
