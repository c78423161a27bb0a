// ============================================================================
// gate_cell.sv   latch clock gate model for the gate proof
// ============================================================================

module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latch;

  // transparent while CLK is low
  always_latch
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
