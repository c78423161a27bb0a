// ============================================================================
// estimator.sv   LMS pass, state update, tap map and history log
// ============================================================================

module estimator #(
  parameter int TAPS = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         scan_en,

  // control port, values including this cycle's write
  input  logic         loop_next,
  input  logic         swap_request,
  input  logic         cancel_request,
  input  logic [3:0]   k_next,
  input  logic [15:0]  delay_next,
  input  logic [17:0]  step_next,

  // sequencing
  input  logic         accumulate_done,
  input  logic         swap_done,
  output logic [2:0]   state,
  output logic         accumulate,
  output logic         drain,
  output logic         swap_pending,
  output logic         swap_armed,
  output logic [3:0]   k,
  output logic [15:0]  delay,
  output logic         log_busy,

  // averager and template reads
  output logic [3:0]   read_select,
  output logic [8:0]   read_addr,
  input  logic [127:0] average_rdata,
  input  logic [127:0] template_rdata,

  // shadow coefficients
  output logic         shadow_off_we,
  output logic [1:0]   shadow_off_path,
  output logic [13:0]  shadow_off_data,
  output logic         shadow_tap_we,
  output logic [1:0]   shadow_tap_path,
  output logic [2:0]   shadow_tap_index,
  output logic [9:0]   shadow_tap_data,

  // control accesses
  input  logic [7:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  input  logic         state_write,
  input  logic         poly_write,
  input  logic         tap_write,
  input  logic         offset_write,
  input  logic         history_read,
  output logic [31:0]  unit_rdata,
  output logic [31:0]  history_rdata
);

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic        pass;
  logic        pass_done_q;
  logic        commit;
  logic [17:0] step;

  sequencer u_sequencer (
    .clk             (clk),
    .rst             (rst),
    .loop_next       (loop_next),
    .swap_request    (swap_request),
    .cancel_request  (cancel_request),
    .k_next          (k_next),
    .delay_next      (delay_next),
    .step_next       (step_next),
    .accumulate_done (accumulate_done),
    .pass_done       (pass_done_q),
    .swap_done       (swap_done),
    .state           (state),
    .swap_pending    (swap_pending),
    .swap_armed      (swap_armed),
    .commit          (commit),
    .k               (k),
    .delay           (delay),
    .step            (step)
  );

  assign accumulate = (state == 3'd1);
  assign drain      = (state == 3'd2);
  assign pass       = (state == 3'd3);

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // open in PASS and in reset
  logic gated_clk;
  logic memory_enable_q;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (pass | rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge clk)
    if (rst)
      memory_enable_q <= 1'b0;
    else
      memory_enable_q <= pass;

  // ==========================================================================
  // Walk
  // ==========================================================================

  // step_q counts the cycles of the pass from the first gated edge. Entry g
  // of the walk (path g[10:9], entry g[8:0]) is addressed while step_q = g.
  logic        started_q;
  logic [11:0] step_q;
  logic        walking;

  always_ff @(posedge gated_clk)
    if (rst)
      started_q <= 1'b0;
    else if (pass_done_q)
      started_q <= 1'b0;
    else if (pass)
      started_q <= 1'b1;

  always_ff @(posedge gated_clk)
    if (rst | pass_done_q)
      step_q <= 12'd0;
    else if (started_q)
      step_q <= step_q + 12'd1;

  assign walking   = started_q & ~step_q[11];
  assign read_addr = step_q[8:0];

  for (genvar path = 0; path < 4; path++) begin : g_select
    assign read_select[path] = walking & memory_enable_q & (step_q[10:9] == 2'(path));
  end

  // ==========================================================================
  // Walk tags
  // ==========================================================================

  // {valid, path, first entry, last entry} of the entry in each stage:
  // 0 addressed, 1 captured, 2 scaled, 3 residual, 4 operands, 5 carry-save,
  // 6 sums
  logic [4:0] tag_q [7];
  logic       final_entry;

  always_ff @(posedge gated_clk)
    if (rst)
      for (int i = 0; i < 7; i++)
        tag_q[i] <= 5'd0;
    else begin
      tag_q[0] <= {walking, step_q[10:9], step_q[8:0] == 9'd0, step_q[8:0] == 9'd511};
      for (int i = 1; i < 7; i++)
        tag_q[i] <= tag_q[i-1];
    end

  // the multipliers are free for the tap map after the last walk operands
  assign final_entry = tag_q[3][4] & (tag_q[3][3:2] == 2'd3) & tag_q[3][0];

  // ==========================================================================
  // Residual
  // ==========================================================================

  // Every average holds 2^K windows of 14-bit samples, so A >>> K fits 14
  // bits and r = (A >>> K) - E fits 17.
  logic [31:0] average_word;
  logic [31:0] template_word;
  logic [13:0] scaled;
  logic [13:0] scaled_q;
  logic [15:0] expected_q;
  logic [15:0] derivative_q;
  logic [16:0] residual_q;
  logic [15:0] expected_late_q;
  logic [15:0] derivative_late_q;

  assign average_word  = average_rdata[32*tag_q[1][3:2] +: 32];
  assign template_word = template_rdata[32*tag_q[1][3:2] +: 32];
  assign scaled        = 14'($signed(average_word) >>> k);

  always_ff @(posedge gated_clk) begin
    scaled_q          <= scaled;
    expected_q        <= template_word[15:0];
    derivative_q      <= template_word[31:16];
    residual_q        <= {{3{scaled_q[13]}}, scaled_q} - {expected_q[15], expected_q};
    expected_late_q   <= expected_q;
    derivative_late_q <= derivative_q;
  end

  // ==========================================================================
  // Multipliers
  // ==========================================================================

  // X forms r*E in the walk and P2*q or gain*v in the tap map, Y forms r*G
  // in the walk and skew*skew or P1*skew in the tap map.
  logic        walk_operands;
  logic [16:0] map_x_a;
  logic [17:0] map_x_b;
  logic [16:0] map_y_a;
  logic [17:0] map_y_b;
  logic [40:0] x_sum;
  logic [40:0] x_carry;
  logic [40:0] y_sum;
  logic [40:0] y_carry;

  assign walk_operands = tag_q[3][4];

  pass_multiplier u_x (
    .clk   (gated_clk),
    .a     (walk_operands ? residual_q : map_x_a),
    .b     (walk_operands ? {{2{expected_late_q[15]}}, expected_late_q} : map_x_b),
    .sum   (x_sum),
    .carry (x_carry)
  );

  pass_multiplier u_y (
    .clk   (gated_clk),
    .a     (walk_operands ? residual_q : map_y_a),
    .b     (walk_operands ? {{2{derivative_late_q[15]}}, derivative_late_q} : map_y_b),
    .sum   (y_sum),
    .carry (y_carry)
  );

  // ==========================================================================
  // Sums
  // ==========================================================================

  // S0 adds r with the operands, S1 and S2 add the products one cycle
  // later. Outside the walk S1 and S2 hold the bare products for the tap
  // map. |r*E| and |r*G| stay below 2^31, so 41 bits hold 512 of them.
  logic [25:0] s0_q;
  logic [40:0] s1_q;
  logic [40:0] s2_q;
  logic        keep_s0;
  logic        keep_s12;
  logic [40:0] s1_base;
  logic [40:0] s2_base;
  logic [40:0] s1_sum;
  logic [40:0] s1_carry;
  logic [40:0] s2_sum;
  logic [40:0] s2_carry;

  function automatic logic [81:0] compress(input logic [40:0] x, input logic [40:0] y, input logic [40:0] z);
    logic [40:0] bit_sum;
    logic [39:0] bit_carry;
    bit_sum   = x ^ y ^ z;
    bit_carry = (x[39:0] & y[39:0]) | (x[39:0] & z[39:0]) | (y[39:0] & z[39:0]);
    return {bit_carry, 1'b0, bit_sum};
  endfunction

  assign keep_s0  = ~tag_q[3][1];
  assign keep_s12 = tag_q[5][4] & ~tag_q[5][1];
  assign s1_base  = keep_s12 ? s1_q : 41'd0;
  assign s2_base  = keep_s12 ? s2_q : 41'd0;

  assign {s1_carry, s1_sum} = compress(s1_base, x_sum, x_carry);
  assign {s2_carry, s2_sum} = compress(s2_base, y_sum, y_carry);

  always_ff @(posedge gated_clk) begin
    if (walk_operands)
      s0_q <= (keep_s0 ? s0_q : 26'd0) + {{9{residual_q[16]}}, residual_q};
    s1_q <= s1_sum + s1_carry;
    s2_q <= s2_sum + s2_carry;
  end

  // ==========================================================================
  // State update
  // ==========================================================================

  // committed state, written by the control port in IDLE and by the swap
  logic [13:0] offset_q [4];
  logic [15:0] gain_q   [4];
  logic [15:0] skew_q   [4];

  // candidate state and S0 of each path, for the swap and the log
  logic [13:0] candidate_offset_q [4];
  logic [15:0] candidate_gain_q   [4];
  logic [15:0] candidate_skew_q   [4];
  logic [25:0] s0_log_q           [4];

  // shifted sums
  logic [25:0] shift_s0_q;
  logic [40:0] shift_s1_q;
  logic [40:0] shift_s2_q;
  logic        update_q;
  logic [1:0]  update_path_q;

  always_ff @(posedge gated_clk)
    if (tag_q[4][4] & tag_q[4][0]) begin
      shift_s0_q              <= $signed(s0_q) >>> step[5:0];
      s0_log_q[tag_q[4][3:2]] <= s0_q;
    end

  always_ff @(posedge gated_clk) begin
    shift_s1_q    <= $signed(s1_q) >>> step[11:6];
    shift_s2_q    <= $signed(s2_q) >>> step[17:12];
    update_path_q <= tag_q[6][3:2];
  end

  always_ff @(posedge gated_clk)
    if (rst)
      update_q <= 1'b0;
    else
      update_q <= tag_q[6][4] & tag_q[6][0];

  // sat_14(o + x) = sat_14(o + sat_15(x)) and sat_16(g - x) = sat_16(g -
  // sat_17(x)), so only the low bits of the shifted sums enter the adders.
  logic [14:0] clamp_s0;
  logic [16:0] clamp_s1;
  logic [16:0] clamp_s2;
  logic [15:0] offset_sum;
  logic [17:0] gain_sum;
  logic [17:0] skew_sum;
  logic [13:0] new_offset;
  logic [15:0] new_gain;
  logic [15:0] new_skew;

  always_comb begin
    if (~(&shift_s0_q[25:14]) & (|shift_s0_q[25:14]))
      clamp_s0 = shift_s0_q[25] ? 15'h4000 : 15'h3fff;
    else
      clamp_s0 = shift_s0_q[14:0];
    if (~(&shift_s1_q[40:16]) & (|shift_s1_q[40:16]))
      clamp_s1 = shift_s1_q[40] ? 17'h10000 : 17'h0ffff;
    else
      clamp_s1 = shift_s1_q[16:0];
    if (~(&shift_s2_q[40:16]) & (|shift_s2_q[40:16]))
      clamp_s2 = shift_s2_q[40] ? 17'h10000 : 17'h0ffff;
    else
      clamp_s2 = shift_s2_q[16:0];
  end

  assign offset_sum = {{2{offset_q[update_path_q][13]}}, offset_q[update_path_q]} + {clamp_s0[14], clamp_s0};
  assign gain_sum   = {{2{gain_q[update_path_q][15]}}, gain_q[update_path_q]} - {clamp_s1[16], clamp_s1};
  assign skew_sum   = {{2{skew_q[update_path_q][15]}}, skew_q[update_path_q]} - {clamp_s2[16], clamp_s2};

  always_comb begin
    if (~(&offset_sum[15:13]) & (|offset_sum[15:13]))
      new_offset = offset_sum[15] ? 14'h2000 : 14'h1fff;
    else
      new_offset = offset_sum[13:0];
    if (~(&gain_sum[17:15]) & (|gain_sum[17:15]))
      new_gain = gain_sum[17] ? 16'h8000 : 16'h7fff;
    else
      new_gain = gain_sum[15:0];
    if (~(&skew_sum[17:15]) & (|skew_sum[17:15]))
      new_skew = skew_sum[17] ? 16'h8000 : 16'h7fff;
    else
      new_skew = skew_sum[15:0];
  end

  always_ff @(posedge gated_clk)
    if (update_q) begin
      candidate_offset_q[update_path_q] <= new_offset;
      candidate_gain_q[update_path_q]   <= new_gain;
      candidate_skew_q[update_path_q]   <= new_skew;
    end

  // committed state
  always_ff @(posedge clk)
    if (rst) begin
      for (int p = 0; p < 4; p++) begin
        offset_q[p] <= 14'd0;
        gain_q[p]   <= 16'h4000;
        skew_q[p]   <= 16'd0;
      end
    end else if (commit) begin
      for (int p = 0; p < 4; p++) begin
        offset_q[p] <= candidate_offset_q[p];
        gain_q[p]   <= candidate_gain_q[p];
        skew_q[p]   <= candidate_skew_q[p];
      end
    end else if (state_write) begin
      case (reg_addr[3:2])
        2'd0:    offset_q[reg_addr[1:0]] <= reg_wdata[13:0];
        2'd1:    gain_q[reg_addr[1:0]]   <= reg_wdata[15:0];
        default: skew_q[reg_addr[1:0]]   <= reg_wdata[15:0];
      endcase
    end

  // ==========================================================================
  // Tap map
  // ==========================================================================

  logic [63:0] candidate_gain_bus;
  logic [63:0] candidate_skew_bus;
  logic        map_tap_valid;
  logic [1:0]  map_tap_path;
  logic [2:0]  map_tap_index;
  logic [9:0]  map_tap_value;
  logic        map_done;
  logic [15:0] poly_rdata;

  assign candidate_gain_bus = {candidate_gain_q[3], candidate_gain_q[2], candidate_gain_q[1], candidate_gain_q[0]};
  assign candidate_skew_bus = {candidate_skew_q[3], candidate_skew_q[2], candidate_skew_q[1], candidate_skew_q[0]};

  tap_map #(
    .TAPS (TAPS)
  ) u_tap_map (
    .clk        (clk),
    .gated_clk  (gated_clk),
    .rst        (rst),
    .poly_write (poly_write),
    .poly_addr  (reg_addr[4:0]),
    .poly_wdata (reg_wdata[15:0]),
    .poly_rdata (poly_rdata),
    .gain       (candidate_gain_bus),
    .skew       (candidate_skew_bus),
    .start      (final_entry),
    .x_a        (map_x_a),
    .x_b        (map_x_b),
    .y_a        (map_y_a),
    .y_b        (map_y_b),
    .x_product  (s1_q),
    .y_product  (s2_q),
    .tap_valid  (map_tap_valid),
    .tap_path   (map_tap_path),
    .tap_index  (map_tap_index),
    .tap_value  (map_tap_value),
    .done       (map_done)
  );

  always_ff @(posedge gated_clk)
    if (rst)
      pass_done_q <= 1'b0;
    else
      pass_done_q <= map_done;

  // ==========================================================================
  // Shadow writes
  // ==========================================================================

  // Driven from the ungated clock, because the control port writes the
  // shadows in IDLE. The estimator's strobes are masked like its chip
  // selects.
  always_ff @(posedge clk)
    if (rst) begin
      shadow_off_we <= 1'b0;
      shadow_tap_we <= 1'b0;
    end else begin
      shadow_off_we <= (update_q & memory_enable_q) | offset_write;
      shadow_tap_we <= (map_tap_valid & memory_enable_q) | tap_write;
    end

  always_ff @(posedge clk) begin
    if (offset_write) begin
      shadow_off_path <= reg_addr[1:0];
      shadow_off_data <= reg_wdata[13:0];
    end else begin
      shadow_off_path <= update_path_q;
      shadow_off_data <= new_offset;
    end
    if (tap_write) begin
      shadow_tap_path  <= reg_addr[4:3];
      shadow_tap_index <= reg_addr[2:0];
      shadow_tap_data  <= reg_wdata[9:0];
    end else begin
      shadow_tap_path  <= map_tap_path;
      shadow_tap_index <= map_tap_index;
      shadow_tap_data  <= map_tap_value;
    end
  end

  // ==========================================================================
  // Pass counters
  // ==========================================================================

  logic [31:0] pass_count_q;
  logic [11:0] pass_cycles_q;

  // WAIT begins the cycle after pass_done_q, 2 + step_q cycles after PASS
  always_ff @(posedge gated_clk)
    if (rst) begin
      pass_count_q  <= 32'd0;
      pass_cycles_q <= 12'd0;
    end else if (pass_done_q) begin
      pass_count_q  <= pass_count_q + 32'd1;
      pass_cycles_q <= step_q + 12'd2;
    end

  // ==========================================================================
  // History log
  // ==========================================================================

  // Starts with the update of path 3 and writes one word per cycle. log_busy
  // covers every cycle in which a control read could still reach a word
  // that the log writes.
  logic        log_run_q;
  logic [3:0]  log_word_q;
  logic [31:0] pass_number;
  logic [31:0] log_value;
  logic        log_we_q;
  logic [7:0]  log_addr_q;
  logic [31:0] log_data_q;
  logic [1:0]  log_path;

  assign pass_number = pass_count_q + 32'd1;
  assign log_path    = log_word_q[1:0] - 2'd1;

  always_ff @(posedge gated_clk)
    if (rst)
      log_run_q <= 1'b0;
    else if (update_q & (update_path_q == 2'd3))
      log_run_q <= 1'b1;
    else if (log_word_q == 4'd15)
      log_run_q <= 1'b0;

  always_ff @(posedge gated_clk)
    if (~log_run_q)
      log_word_q <= 4'd0;
    else
      log_word_q <= log_word_q + 4'd1;

  always_comb
    case (log_word_q)
      4'd0:                      log_value = pass_number;
      4'd1, 4'd2, 4'd3, 4'd4:    log_value = {candidate_gain_q[log_path], {2{candidate_offset_q[log_path][13]}}, candidate_offset_q[log_path]};
      4'd5, 4'd6, 4'd7, 4'd8:    log_value = {{16{candidate_skew_q[log_path][15]}}, candidate_skew_q[log_path]};
      4'd9, 4'd10, 4'd11, 4'd12: log_value = {{6{s0_log_q[log_path][25]}}, s0_log_q[log_path]};
      4'd13:                     log_value = {2'd0, step[17:12], 2'd0, step[11:6], 2'd0, step[5:0], 4'd0, k};
      default:                   log_value = 32'd0;
    endcase

  always_ff @(posedge gated_clk)
    if (rst)
      log_we_q <= 1'b0;
    else
      log_we_q <= log_run_q;

  always_ff @(posedge gated_clk) begin
    log_addr_q <= {pass_number[3:0], log_word_q};
    log_data_q <= log_value;
  end

  assign log_busy = log_run_q;

  // The gated log selects no memory while its gate is closed
  always_ff @(posedge clk)
    if (!rst && !memory_enable_q)
      gate_closed_log : assert (!log_we_q);

  sram_256x32 u_history (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (log_we_q & memory_enable_q),
    .write_addr   (log_addr_q),
    .write_data   (log_data_q),
    .read_enable  (history_read),
    .read_addr    (reg_addr[7:0]),
    .read_data    (history_rdata)
  );

  // ==========================================================================
  // Register reads
  // ==========================================================================

  logic [1:0] reg_path;

  assign reg_path = reg_addr[1:0];

  always_comb
    if (reg_addr[5])
      unit_rdata = {16'd0, poly_rdata};
    else if (reg_addr[4] & (reg_addr[3:2] == 2'd0))
      unit_rdata = {{18{offset_q[reg_path][13]}}, offset_q[reg_path]};
    else if (reg_addr[4] & (reg_addr[3:2] == 2'd1))
      unit_rdata = {16'd0, gain_q[reg_path]};
    else if (reg_addr[4])
      unit_rdata = {{16{skew_q[reg_path][15]}}, skew_q[reg_path]};
    else if (reg_addr[0])
      unit_rdata = {20'd0, pass_cycles_q};
    else
      unit_rdata = pass_count_q;

endmodule
