// ============================================================================
// ctl_port.sv   control port crossing, decoder and arbiter
// ============================================================================

module ctl_port #(
  parameter int TAPS = 6
) (
  // control clock domain
  input  logic         ctl_clk,
  input  logic         ctl_rst,
  input  logic         ctl_req,
  input  logic         ctl_we,
  input  logic [15:0]  ctl_addr,
  input  logic [31:0]  ctl_wdata,
  output logic         ctl_ack,
  output logic [31:0]  ctl_rdata,

  // sample clock domain
  input  logic         clk,
  input  logic         rst,

  // access to the units
  output logic [15:0]  reg_addr,
  output logic [31:0]  reg_wdata,
  output logic         state_write,
  output logic         poly_write,
  output logic         tap_write,
  output logic         offset_write,
  output logic         template_write,
  output logic         template_read,
  output logic         average_read,
  output logic         history_read,

  // sequencer control
  output logic         swap_request,
  output logic         cancel_request,
  output logic         loop_next,
  output logic [3:0]   k_next,
  output logic [15:0]  delay_next,
  output logic [17:0]  step_next,

  // unit status
  input  logic [2:0]   state,
  input  logic         swap_pending,
  input  logic         log_busy,
  input  logic         cor_valid,
  input  logic [15:0]  missed,

  // record start and swap state, for SWAP_COUNT
  input  logic         adc_frame,
  input  logic         swap_armed,
  input  logic         swap_done,

  // read data
  input  logic [31:0]  unit_rdata,
  input  logic [9:0]   shadow_tap,
  input  logic [13:0]  shadow_offset,
  input  logic [127:0] template_rdata,
  input  logic [127:0] average_rdata,
  input  logic [31:0]  history_rdata
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] PASS = 3'd3;

  logic        launch_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        acknowledge;
  logic        ready;
  logic        launch;

  logic        request;
  logic        ready_q;
  logic        done_q;
  logic [31:0] result_q;
  logic [31:0] local_value;
  logic [31:0] register_value;
  logic [31:0] memory_value;
  logic [1:0]  path;

  // ==========================================================================
  // Control clock domain
  // ==========================================================================

  // A request is launched only once the previous acknowledge has returned
  // low, so a late acknowledge can never pass for the next one.
  assign launch = ctl_req & ~ack_q & ~launch_q & ~acknowledge & ready;

  always_ff @(posedge ctl_clk or posedge ctl_rst)
    if (ctl_rst)
      launch_q <= 1'b0;
    else if (launch)
      launch_q <= 1'b1;
    else if (acknowledge)
      launch_q <= 1'b0;

  always_ff @(posedge ctl_clk or posedge ctl_rst)
    if (ctl_rst)
      ack_q <= 1'b0;
    else if (launch_q & acknowledge)
      ack_q <= 1'b1;
    else if (~ctl_req)
      ack_q <= 1'b0;

  // result_q is stable while the returned acknowledge is high
  always_ff @(posedge ctl_clk or posedge ctl_rst)
    if (ctl_rst)
      rdata_q <= 32'd0;
    else if (launch_q & acknowledge)
      rdata_q <= result_q;

  // hold registers, stable until the sample side has finished
  always_ff @(posedge ctl_clk)
    if (launch) begin
      hold_we    <= ctl_we;
      hold_addr  <= ctl_addr;
      hold_wdata <= ctl_wdata;
    end

  assign ctl_ack   = ack_q;
  assign ctl_rdata = rdata_q;

  // ==========================================================================
  // Crossings
  // ==========================================================================

  synchronizer u_request_sync (
    .clk (clk),
    .d   (launch_q),
    .q   (request)
  );

  synchronizer u_ack_sync (
    .clk (ctl_clk),
    .d   (done_q),
    .q   (acknowledge)
  );

  synchronizer u_ready_sync (
    .clk (ctl_clk),
    .d   (ready_q),
    .q   (ready)
  );

  assign reg_addr  = hold_addr;
  assign reg_wdata = hold_wdata;

  // ==========================================================================
  // Address decoder
  // ==========================================================================

  logic regs_page;
  logic decode_local;
  logic decode_unit;
  logic decode_state;
  logic decode_poly;
  logic decode_tap;
  logic decode_offset;
  logic decode_template;
  logic decode_average;
  logic decode_history;
  logic decode_swap_count;

  assign regs_page       = (hold_addr[15:7] == 9'd0);
  assign decode_local    = regs_page & (hold_addr[6:3] == 4'd0);
  assign decode_state    = regs_page & (hold_addr[6:4] == 3'b001) & (hold_addr[3:2] != 2'b11);
  assign decode_poly     = regs_page & (hold_addr[6:5] == 2'b01) & (hold_addr[1:0] != 2'b11) & (int'(hold_addr[4:2]) < TAPS);
  assign decode_tap      = regs_page & (hold_addr[6:5] == 2'b10) & (int'(hold_addr[2:0]) < TAPS);
  assign decode_offset   = regs_page & (hold_addr[6:2] == 5'b11000);
  assign decode_template = (hold_addr[15:11] == 5'b00010);
  assign decode_average  = (hold_addr[15:11] == 5'b00100);
  assign decode_history  = (hold_addr[15:8] == 8'h30);

  // SWAP_COUNT, the one register of the page outside the local decoder
  assign decode_swap_count = regs_page & (hold_addr[6:0] == 7'h08);

  // PASS_COUNT, PASS_CYCLES, estimator state and polynomial table
  assign decode_unit = (decode_local & (hold_addr[2:1] == 2'b11)) | decode_state | decode_poly;

  // ==========================================================================
  // Sample-side request tracking
  // ==========================================================================

  // armed_q is set once the request has been seen low, since the last access
  // or since the start of a sample-domain reset. A request that stays high
  // across a reset is therefore acknowledged as aborted and never replayed,
  // while one raised during the reset executes when the reset ends.
  logic in_reset_q;
  logic armed_q;
  logic decoded_q;
  logic is_local;
  logic is_unit;
  logic is_ctrl;
  logic is_error;
  logic is_status;
  logic is_avg_cfg;
  logic is_step;
  logic is_state;
  logic is_poly;
  logic is_tap;
  logic is_offset;
  logic is_template;
  logic is_average;
  logic is_history;
  logic is_swap_count;
  logic read_wait_q;
  logic read_ready_q;
  logic busy;
  logic held;
  logic execute;
  logic abort;
  logic write;
  logic read;
  logic idle;
  logic shadow_free;
  logic swap_refused;
  logic ctrl_write;
  logic memory_read;

  always_ff @(posedge clk)
    in_reset_q <= rst;

  always_ff @(posedge clk)
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= 1'b1;

  assign busy = template_read | average_read | history_read | read_wait_q | read_ready_q;

  always_ff @(posedge clk)
    if (rst)
      armed_q <= ~request | (armed_q & in_reset_q);
    else if (execute)
      armed_q <= 1'b0;
    else if (~request & ~busy)
      armed_q <= 1'b1;

  always_ff @(posedge clk)
    if (rst)
      decoded_q <= 1'b0;
    else if (~request | execute)
      decoded_q <= 1'b0;
    else if (armed_q)
      decoded_q <= 1'b1;

  // target of the access, kept until the next request is decoded
  always_ff @(posedge clk)
    if (request & armed_q & ~decoded_q) begin
      is_local    <= decode_local & ~decode_unit;
      is_unit     <= decode_unit;
      is_ctrl     <= decode_local & (hold_addr[2:0] == 3'd1);
      is_status   <= decode_local & (hold_addr[2:0] == 3'd2);
      is_error    <= decode_local & (hold_addr[2:0] == 3'd3);
      is_avg_cfg  <= decode_local & (hold_addr[2:0] == 3'd4);
      is_step     <= decode_local & (hold_addr[2:0] == 3'd5);
      is_state    <= decode_state;
      is_poly     <= decode_poly;
      is_tap      <= decode_tap;
      is_offset   <= decode_offset;
      is_template <= decode_template;
      is_average  <= decode_average;
      is_history  <= decode_history;
      is_swap_count <= decode_swap_count;
    end

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  assign idle        = (state == IDLE);
  assign shadow_free = idle & ~swap_pending;

  // Template accesses and polynomial writes wait for the end of a pass, and
  // history reads for the end of the log. Both waits are bounded by the
  // estimator, and a request that falls while held is dropped.
  assign held = (state == PASS) & (is_template | (is_poly & hold_we)) | (is_history & ~hold_we & log_busy);

  assign execute = request & armed_q & decoded_q & ~held;
  assign abort   = request & ~armed_q & ~done_q & ~busy;
  assign write   = execute & hold_we;
  assign read    = execute & ~hold_we;

  // CTRL with SWAP outside IDLE is refused whole, LOOP and CANCEL included
  assign swap_refused = write & is_ctrl & hold_wdata[1] & ~idle;
  assign ctrl_write   = write & is_ctrl & ~swap_refused;

  // SWAP together with CANCEL only cancels
  assign swap_request   = ctrl_write & hold_wdata[1] & ~hold_wdata[2];
  assign cancel_request = ctrl_write & hold_wdata[2];

  assign state_write  = write & is_state & shadow_free;
  assign tap_write    = write & is_tap & shadow_free;
  assign offset_write = write & is_offset & shadow_free;
  assign poly_write   = write & is_poly;

  assign memory_read = read & (is_template | (is_average & idle) | is_history);

  ctl_regs u_regs (
    .clk           (clk),
    .rst           (rst),
    .select        (hold_addr[2:0]),
    .wdata         (hold_wdata),
    .ctrl_write    (ctrl_write),
    .error_clear   (write & is_error),
    .avg_cfg_write (write & is_avg_cfg),
    .step_write    (write & is_step),
    .status_read   (read & is_status),
    .abort         (abort),
    .shadow_error  (write & (is_state | is_tap | is_offset) & ~shadow_free),
    .swap_error    (swap_refused),
    .average_error (read & is_average & ~idle),
    .state         (state),
    .swap_pending  (swap_pending),
    .cor_valid     (cor_valid),
    .missed        (missed),
    .loop_next     (loop_next),
    .k_next        (k_next),
    .delay_next    (delay_next),
    .step_next     (step_next),
    .read_value    (local_value)
  );

  // ==========================================================================
  // Swap counter
  // ==========================================================================

  // Counts the coefficient swaps, estimator and control-port swaps alike, at
  // the edge that performs each one, and wraps. swap_now repeats the capture
  // unit's swap condition. A read in that cycle returns the count before the
  // swap.
  logic [15:0] swap_count_q;
  logic        swap_now;

  assign swap_now = adc_frame & swap_armed & ~swap_done;

  always_ff @(posedge clk)
    if (rst)
      swap_count_q <= 16'd0;
    else if (swap_now)
      swap_count_q <= swap_count_q + 16'd1;

  // ==========================================================================
  // Memory operations
  // ==========================================================================

  // one cycle on the memory pins
  always_ff @(posedge clk)
    if (rst) begin
      template_write <= 1'b0;
      template_read  <= 1'b0;
      average_read   <= 1'b0;
      history_read   <= 1'b0;
      read_wait_q    <= 1'b0;
      read_ready_q   <= 1'b0;
    end else begin
      template_write <= write & is_template;
      template_read  <= read & is_template;
      average_read   <= read & is_average & idle;
      history_read   <= read & is_history;
      read_wait_q    <= template_read | average_read | history_read;
      read_ready_q   <= read_wait_q;
    end

  // ==========================================================================
  // Read data and acknowledge
  // ==========================================================================

  assign path = hold_addr[10:9];

  always_comb
    if (is_local)
      register_value = local_value;
    else if (is_unit)
      register_value = unit_rdata;
    else if (is_tap)
      register_value = {{22{shadow_tap[9]}}, shadow_tap};
    else if (is_offset)
      register_value = {{18{shadow_offset[13]}}, shadow_offset};
    else if (is_swap_count)
      register_value = {16'd0, swap_count_q};
    else
      register_value = 32'd0;

  always_comb
    if (is_template)
      memory_value = template_rdata[32*path +: 32];
    else if (is_average)
      memory_value = average_rdata[32*path +: 32];
    else
      memory_value = history_rdata;

  // writes, refused reads and aborted accesses return 0
  always_ff @(posedge clk)
    if (read_ready_q)
      result_q <= memory_value;
    else if (read)
      result_q <= register_value;
    else if (write | abort)
      result_q <= 32'd0;

  always_ff @(posedge clk)
    if (rst)
      done_q <= 1'b0;
    else if (~request)
      done_q <= 1'b0;
    else if ((execute & ~memory_read) | read_ready_q | abort)
      done_q <= 1'b1;

endmodule
