// ============================================================================
// ctl_result_watch.sv   control-port read word held under acknowledge
// ============================================================================

`timescale 1ns/1ps

// result_q is captured into ctl_rdata by whichever ctl_clk edge sees the
// synchronized acknowledge, so it must not move from the sample edge that
// sets done_q until both synchronizer stages are back at 0.
module ctl_result_watch (
  input logic        clk,
  input logic [31:0] result,
  input logic        done,
  input logic        ack_meta,
  input logic        ack_sync
);
  import result_watch_pkg::*;

  logic held;

  assign held = done | ack_meta | ack_sync;

  initial ports++;

  always @(posedge clk)
    if (held)
      held_cycles++;

  result_held: assert property (@(posedge clk) held |=> $stable(result))
    else $error("result_changed_under_ack: result_q went from 0x%08h to 0x%08h while done_q %b, meta_q %b, sync_q %b",
                $past(result), result, $past(done), $past(ack_meta), $past(ack_sync));

endmodule

bind ctl_port ctl_result_watch u_result_watch (
  .clk      (clk),
  .result   (result_q),
  .done     (done_q),
  .ack_meta (u_ack_sync.meta_q),
  .ack_sync (u_ack_sync.sync_q)
);
