// =============================================================================
// gate_enable_tb.sv   Known clock-gate enables after reset
// =============================================================================

`timescale 1ns/1ps

module gate_enable_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int FAIL_LIMIT = 8;

  // ---------------------------------------------------------------------------
  // Reset run
  // ---------------------------------------------------------------------------

  // The reset bench drives the netlist and ends the run
  netlist_reset_tb u_reset ();

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int failures      = 0;
  int gates_checked = 0;
  int edges_checked = 0;
  int high_readings = 0;
  bit released      = 1'b0;

  function automatic void check_enable(logic enable, string name);
    gates_checked++;
    if (enable === 1'b1)
      high_readings++;
    if (!$isunknown(enable))
      return;
    failures++;
    if (failures <= FAIL_LIMIT)
      $display("GATE FAIL at %0.1f ns: %s enable is x%s", $realtime, name,
               enable === 1'bz ? " (z, floating)" : "");
  endfunction

  // One check_enable call per gate, from the netlist
  `include "gate_enables.svh"

  // The latch of a gate closes at the rising edge, so each enable is read as
  // it stood just before the edge.
  always @(posedge u_reset.clk_core) begin
    if ($sampled(u_reset.rst_core_n) === 1'b1)
      released = 1'b1;
    if (released) begin
      gates_checked = 0;
      check_enables();
      edges_checked++;
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  final begin
    $display("GATE INFO %0d of %0d enable readings high",
             high_readings, edges_checked * gates_checked);
    if (failures == 0 && edges_checked > 0 && gates_checked > 0 && gates_checked == GATE_COUNT) begin
      $display("GATE PASS %0d gates, %0d edges checked", gates_checked, edges_checked);
    end else begin
      $display("GATE FAIL %0d unknown enable readings, %0d of %0d gates and %0d edges checked",
               failures, gates_checked, GATE_COUNT, edges_checked);
      $fatal(1, "clock-gate enables unknown or not checked");
    end
  end

endmodule
