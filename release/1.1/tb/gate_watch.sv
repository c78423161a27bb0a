// ============================================================================
// gate_watch.sv   edge counts of the gated clocks
// ============================================================================

`timescale 1ns/1ps

// The watch is bound into the kit clock-gate cell, whose instance keeps its
// name in the RTL. Each copy files itself under the unit named in its path.
module gate_watch (
  input logic gated_clock
);
  import gate_watch_pkg::*;

  bit averager  = 1'b0;
  bit estimator = 1'b0;

  function automatic bit holds(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    averager  = holds($sformatf("%m"), "u_averager");
    estimator = holds($sformatf("%m"), "u_estimator");
    if (averager)
      averager_cells++;
    else if (estimator)
      estimator_cells++;
    else
      other_cells++;
  end

  always @(posedge gated_clock)
    if (averager)
      averager_edges++;
    else if (estimator)
      estimator_edges++;

endmodule

bind sky130_fd_sc_hd__sdlclkp_4 gate_watch u_gate_watch (.gated_clock(GCLK));
