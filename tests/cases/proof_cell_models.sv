// =============================================================================
// proof_cell_models.sv   Cell models for the induction proof of a mutant
// =============================================================================

// Clock gate: a latch that is open while CLK is low passes GATE or SCE, and
// GCLK is CLK while the latch holds 1.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enabled;

  always @* begin
    if (!CLK) begin
      enabled = GATE | SCE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule

// SRAM macro: a box whose instance the proof removes, so that its outputs
// become inputs shared by both designs and its inputs are compared.
(* blackbox *)
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);
endmodule
