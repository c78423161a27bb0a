// ============================================================================
// reset_sync.sv   two-flop reset synchronizer with test bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic async_assert,
  input  logic test_mode,
  output logic rst
);

  // With async_assert at 0 both assertion and release wait for two edges, so
  // a reset of the sample domain begins and ends on a clock edge.
  logic clear;
  logic meta_q;
  logic sync_q;

  assign clear = async_assert & ~rst_n;

  always_ff @(posedge clk or posedge clear)
    if (clear) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= rst_n;
      sync_q <= meta_q;
    end

  // port drives the registers directly in test mode
  assign rst = test_mode ? ~rst_n : ~sync_q;

endmodule
