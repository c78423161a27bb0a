// ============================================================================
// sequencer.sv   calibration states and coefficient swap control
// ============================================================================

module sequencer (
  input  logic        clk,
  input  logic        rst,

  // control port, values including this cycle's write
  input  logic        loop_next,
  input  logic        swap_request,
  input  logic        cancel_request,
  input  logic [3:0]  k_next,
  input  logic [15:0] delay_next,
  input  logic [17:0] step_next,

  // units
  input  logic        accumulate_done,
  input  logic        pass_done,
  input  logic        swap_done,

  output logic [2:0]  state,
  output logic        swap_pending,
  output logic        swap_armed,
  output logic        commit,
  output logic [3:0]  k,
  output logic [15:0] delay,
  output logic [17:0] step
);

  localparam logic [2:0] IDLE       = 3'd0;
  localparam logic [2:0] ACCUMULATE = 3'd1;
  localparam logic [2:0] DRAIN      = 3'd2;
  localparam logic [2:0] PASS       = 3'd3;
  localparam logic [2:0] WAIT       = 3'd4;

  logic [2:0] state_q;
  logic [1:0] drain_q;
  logic       pending_q;
  logic       armed_q;
  logic [1:0] cancel_wait_q;
  logic       cancel_now;
  logic       start_accumulate;
  logic       start_pass;

  // ==========================================================================
  // States
  // ==========================================================================

  // A control write in the cycle that would leave IDLE is ordered first, so
  // the next values of LOOP and SWAP decide.
  assign commit           = (state_q == WAIT) & swap_done;
  assign start_accumulate = ((state_q == IDLE) & loop_next & ~pending_q & ~swap_request) | (commit & loop_next);
  assign start_pass       = (state_q == DRAIN) & (drain_q == 2'd0);

  always_ff @(posedge clk)
    if (rst)
      state_q <= IDLE;
    else
      case (state_q)
        IDLE:
          if (start_accumulate)
            state_q <= ACCUMULATE;
        ACCUMULATE:
          if (accumulate_done)
            state_q <= DRAIN;
        DRAIN:
          if (start_pass)
            state_q <= PASS;
        PASS:
          if (pass_done)
            state_q <= WAIT;
        WAIT:
          if (start_accumulate)
            state_q <= ACCUMULATE;
          else if (commit | cancel_now)
            state_q <= IDLE;
        default:
          state_q <= IDLE;
      endcase

  // The last write of the averager retires two edges after the edge that
  // takes its last read, so DRAIN lasts three cycles.
  always_ff @(posedge clk)
    if (rst)
      drain_q <= 2'd0;
    else if (accumulate_done)
      drain_q <= 2'd2;
    else if (drain_q != 2'd0)
      drain_q <= drain_q - 2'd1;

  assign state = state_q;

  // ==========================================================================
  // Settings taken at the start of ACCUMULATE and PASS
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (start_accumulate) begin
      k     <= k_next;
      delay <= delay_next;
    end
    if (start_pass)
      step <= step_next;
  end

  // ==========================================================================
  // Swap
  // ==========================================================================

  // swap_armed is pending_q one cycle late, so a swap needs the flag in the
  // cycle before the record start. A cancel executed at the end of cycle x
  // still lets a record start in cycle x+1 swap, so it takes effect two
  // edges later, and only if swap_done has not shown a swap by then.
  assign cancel_now = cancel_wait_q[1] & pending_q & ~swap_done;

  always_ff @(posedge clk)
    if (rst)
      pending_q <= 1'b0;
    else if (swap_done | cancel_now)
      pending_q <= 1'b0;
    else if (swap_request | ((state_q == PASS) & pass_done))
      pending_q <= 1'b1;

  always_ff @(posedge clk)
    if (rst)
      cancel_wait_q <= 2'd0;
    else
      cancel_wait_q <= {cancel_wait_q[0], cancel_request & pending_q};

  always_ff @(posedge clk)
    if (rst)
      armed_q <= 1'b0;
    else
      armed_q <= pending_q & ~swap_done & ~(|cancel_wait_q);

  assign swap_pending = pending_q;
  assign swap_armed   = armed_q;

endmodule
