// ============================================================================
// loure_tical.sv   interleaved-ADC background calibrator, top level
// ============================================================================

module loure_tical #(
  parameter int TAPS = 4
) (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic [47:0] adc_data,
  input  logic        adc_frame,
  input  logic        pulse_mark,
  output logic [55:0] cor_data,
  output logic        cor_valid,
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        ctl_req,
  input  logic        ctl_we,
  input  logic [15:0] ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic        ctl_ack,
  output logic [31:0] ctl_rdata,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched by the flow
  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic smp_rst;
  logic ctl_rst;

  reset_sync u_smp_reset (
    .clk          (smp_clk),
    .rst_n        (smp_rst_n),
    .async_assert (1'b0),
    .test_mode    (test_mode),
    .rst          (smp_rst)
  );

  reset_sync u_ctl_reset (
    .clk          (ctl_clk),
    .rst_n        (ctl_rst_n),
    .async_assert (1'b1),
    .test_mode    (test_mode),
    .rst          (ctl_rst)
  );

  // ==========================================================================
  // Correction datapath
  // ==========================================================================

  logic [55:0] sample;
  logic        frame;
  logic        swap_armed;
  logic        swap_done;
  logic        shadow_off_we;
  logic [1:0]  shadow_off_path;
  logic [13:0] shadow_off_data;
  logic        shadow_tap_we;
  logic [1:0]  shadow_tap_path;
  logic [2:0]  shadow_tap_index;
  logic [9:0]  shadow_tap_data;
  logic [13:0] shadow_rd_off;
  logic [9:0]  shadow_rd_tap;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;

  capture #(
    .TAPS (TAPS)
  ) u_capture (
    .clk             (smp_clk),
    .rst             (smp_rst),
    .adc_data        (adc_data),
    .adc_frame       (adc_frame),
    .swap_pending    (swap_armed),
    .swap_done       (swap_done),
    .shadow_off_we   (shadow_off_we),
    .shadow_off_path (shadow_off_path),
    .shadow_off_data (shadow_off_data),
    .shadow_rd_path  (reg_addr[1:0]),
    .shadow_rd_off   (shadow_rd_off),
    .sample_out      (sample),
    .frame_out       (frame)
  );

  fir_bank #(
    .TAPS (TAPS)
  ) u_fir (
    .clk              (smp_clk),
    .rst              (smp_rst),
    .sample_in        (sample),
    .swap_in          (frame),
    .shadow_tap_we    (shadow_tap_we),
    .shadow_tap_path  (shadow_tap_path),
    .shadow_tap_index (shadow_tap_index),
    .shadow_tap_data  (shadow_tap_data),
    .shadow_rd_path   (reg_addr[4:3]),
    .shadow_rd_index  (reg_addr[2:0]),
    .shadow_rd_tap    (shadow_rd_tap),
    .cor_data         (cor_data),
    .cor_valid        (cor_valid)
  );

  // ==========================================================================
  // Averager and template
  // ==========================================================================

  logic         accumulate;
  logic         drain;
  logic         accumulate_done;
  logic [3:0]   k;
  logic [15:0]  delay;
  logic [15:0]  missed;
  logic [3:0]   read_select;
  logic [8:0]   read_addr;
  logic         average_read;
  logic         template_read;
  logic         template_write;
  logic [127:0] average_rdata;
  logic [127:0] template_rdata;

  averager u_averager (
    .clk             (smp_clk),
    .rst             (smp_rst),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .accumulate      (accumulate),
    .drain           (drain),
    .k               (k),
    .delay           (delay),
    .accumulate_done (accumulate_done),
    .missed          (missed),
    .pulse_mark      (pulse_mark),
    .cor_data        (cor_data),
    .pass_select     (read_select),
    .pass_addr       (read_addr),
    .ctl_read        (average_read),
    .ctl_addr        (reg_addr[10:0]),
    .rdata           (average_rdata)
  );

  template_store u_template (
    .clk         (smp_clk),
    .test_mode   (test_mode),
    .ctl_write   (template_write),
    .ctl_read    (template_read),
    .ctl_addr    (reg_addr[10:0]),
    .ctl_wdata   (reg_wdata),
    .pass_select (read_select),
    .pass_addr   (read_addr),
    .rdata       (template_rdata)
  );

  // ==========================================================================
  // Estimator
  // ==========================================================================

  logic        loop_next;
  logic        swap_request;
  logic        cancel_request;
  logic [3:0]  k_next;
  logic [15:0] delay_next;
  logic [17:0] step_next;
  logic [2:0]  state;
  logic        swap_pending;
  logic        log_busy;
  logic        state_write;
  logic        poly_write;
  logic        tap_write;
  logic        offset_write;
  logic        history_read;
  logic [31:0] unit_rdata;
  logic [31:0] history_rdata;

  estimator #(
    .TAPS (TAPS)
  ) u_estimator (
    .clk              (smp_clk),
    .rst              (smp_rst),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .loop_next        (loop_next),
    .swap_request     (swap_request),
    .cancel_request   (cancel_request),
    .k_next           (k_next),
    .delay_next       (delay_next),
    .step_next        (step_next),
    .accumulate_done  (accumulate_done),
    .swap_done        (swap_done),
    .state            (state),
    .accumulate       (accumulate),
    .drain            (drain),
    .swap_pending     (swap_pending),
    .swap_armed       (swap_armed),
    .k                (k),
    .delay            (delay),
    .log_busy         (log_busy),
    .read_select      (read_select),
    .read_addr        (read_addr),
    .average_rdata    (average_rdata),
    .template_rdata   (template_rdata),
    .shadow_off_we    (shadow_off_we),
    .shadow_off_path  (shadow_off_path),
    .shadow_off_data  (shadow_off_data),
    .shadow_tap_we    (shadow_tap_we),
    .shadow_tap_path  (shadow_tap_path),
    .shadow_tap_index (shadow_tap_index),
    .shadow_tap_data  (shadow_tap_data),
    .reg_addr         (reg_addr[7:0]),
    .reg_wdata        (reg_wdata[15:0]),
    .state_write      (state_write),
    .poly_write       (poly_write),
    .tap_write        (tap_write),
    .offset_write     (offset_write),
    .history_read     (history_read),
    .unit_rdata       (unit_rdata),
    .history_rdata    (history_rdata)
  );

  // ==========================================================================
  // Control port
  // ==========================================================================

  ctl_port #(
    .TAPS (TAPS)
  ) u_ctl (
    .ctl_clk        (ctl_clk),
    .ctl_rst        (ctl_rst),
    .ctl_req        (ctl_req),
    .ctl_we         (ctl_we),
    .ctl_addr       (ctl_addr),
    .ctl_wdata      (ctl_wdata),
    .ctl_ack        (ctl_ack),
    .ctl_rdata      (ctl_rdata),
    .clk            (smp_clk),
    .rst            (smp_rst),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .state_write    (state_write),
    .poly_write     (poly_write),
    .tap_write      (tap_write),
    .offset_write   (offset_write),
    .template_write (template_write),
    .template_read  (template_read),
    .average_read   (average_read),
    .history_read   (history_read),
    .swap_request   (swap_request),
    .cancel_request (cancel_request),
    .loop_next      (loop_next),
    .k_next         (k_next),
    .delay_next     (delay_next),
    .step_next      (step_next),
    .state          (state),
    .swap_pending   (swap_pending),
    .log_busy       (log_busy),
    .cor_valid      (cor_valid),
    .missed         (missed),
    .adc_frame      (adc_frame),
    .swap_armed     (swap_armed),
    .swap_done      (swap_done),
    .unit_rdata     (unit_rdata),
    .shadow_tap     (shadow_rd_tap),
    .shadow_offset  (shadow_rd_off),
    .template_rdata (template_rdata),
    .average_rdata  (average_rdata),
    .history_rdata  (history_rdata)
  );

endmodule
