// ============================================================================
// ctl_regs.sv   control, status and configuration registers
// ============================================================================

module ctl_regs (
  input  logic        clk,
  input  logic        rst,

  // accesses
  input  logic [2:0]  select,
  input  logic [31:0] wdata,
  input  logic        ctrl_write,
  input  logic        error_clear,
  input  logic        avg_cfg_write,
  input  logic        step_write,
  input  logic        status_read,
  input  logic        abort,
  input  logic        shadow_error,
  input  logic        swap_error,
  input  logic        average_error,

  // status sources
  input  logic [2:0]  state,
  input  logic        swap_pending,
  input  logic        cor_valid,
  input  logic [15:0] missed,

  // values including this cycle's write
  output logic        loop_next,
  output logic [3:0]  k_next,
  output logic [15:0] delay_next,
  output logic [17:0] step_next,

  output logic [31:0] read_value
);

  localparam logic [31:0] ID_VALUE = 32'h4C54_0101;

  logic        loop_q;
  logic [3:0]  k_q;
  logic [15:0] delay_q;
  logic [17:0] step_q;
  logic [2:0]  error_q;
  logic        aborted_q;
  logic [3:0]  k_written;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  // K above 8 stores 8
  assign k_written = (wdata[3:0] > 4'd8) ? 4'd8 : wdata[3:0];

  assign loop_next  = ctrl_write ? wdata[0] : loop_q;
  assign k_next     = avg_cfg_write ? k_written : k_q;
  assign delay_next = avg_cfg_write ? wdata[31:16] : delay_q;
  assign step_next  = step_write ? {wdata[21:16], wdata[13:8], wdata[5:0]} : step_q;

  always_ff @(posedge clk)
    if (rst) begin
      loop_q  <= 1'b0;
      k_q     <= 4'd0;
      delay_q <= 16'd0;
      step_q  <= 18'd0;
    end else begin
      loop_q  <= loop_next;
      k_q     <= k_next;
      delay_q <= delay_next;
      step_q  <= step_next;
    end

  // ==========================================================================
  // Error and abort flags
  // ==========================================================================

  logic [2:0] error_set;
  logic [2:0] error_kept;

  assign error_set  = {average_error, swap_error, shadow_error};
  assign error_kept = error_q & ~({3{error_clear}} & wdata[2:0]);

  always_ff @(posedge clk)
    if (rst)
      error_q <= 3'd0;
    else
      error_q <= error_set | error_kept;

  always_ff @(posedge clk)
    if (rst)
      aborted_q <= 1'b0;
    else if (abort)
      aborted_q <= 1'b1;
    else if (status_read)
      aborted_q <= 1'b0;

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  always_comb
    case (select)
      3'd0:    read_value = ID_VALUE;
      3'd1:    read_value = {31'd0, loop_q};
      3'd2:    read_value = {missed, 7'd0, cor_valid, 2'd0, aborted_q, swap_pending, 1'b0, state};
      3'd3:    read_value = {29'd0, error_q};
      3'd4:    read_value = {delay_q, 12'd0, k_q};
      3'd5:    read_value = {10'd0, step_q[17:12], 2'd0, step_q[11:6], 2'd0, step_q[5:0]};
      default: read_value = 32'd0;
    endcase

endmodule
