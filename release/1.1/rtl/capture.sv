// ============================================================================
// capture.sv   ADC input registers and offset subtraction
// ============================================================================

module capture #(
  parameter int TAPS = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [47:0] adc_data,
  input  logic        adc_frame,
  input  logic        swap_pending,
  output logic        swap_done,
  input  logic        shadow_off_we,
  input  logic [1:0]  shadow_off_path,
  input  logic [13:0] shadow_off_data,
  input  logic [1:0]  shadow_rd_path,
  output logic [13:0] shadow_rd_off,
  output logic [55:0] sample_out,
  output logic        frame_out
);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic [47:0] adc_q;

  always_ff @(posedge clk)
    adc_q <= adc_data;

  // ==========================================================================
  // Coefficient swap
  // ==========================================================================

  // adc_frame is taken straight from the pin so that the sample captured at
  // this edge is the first one corrected with the new offsets. swap_done
  // blocks a second swap on a frame in the next cycle, while swap_pending is
  // still high.
  logic swap;

  assign swap = adc_frame & swap_pending & ~swap_done;

  always_ff @(posedge clk)
    if (rst)
      swap_done <= 1'b0;
    else
      swap_done <= swap;

  // The FIR registers its own copy in each path group at the next edge and
  // loads its taps one edge later.
  assign frame_out = swap_done;

  // ==========================================================================
  // Offset registers
  // ==========================================================================

  logic [13:0] shadow_offset [4];
  logic [13:0] active_offset [4];

  always_ff @(posedge clk)
    if (rst) begin
      for (int path = 0; path < 4; path++)
        shadow_offset[path] <= 14'd0;
    end else if (shadow_off_we) begin
      shadow_offset[shadow_off_path] <= shadow_off_data;
    end

  always_ff @(posedge clk)
    if (rst) begin
      for (int path = 0; path < 4; path++)
        active_offset[path] <= 14'd0;
    end else if (swap) begin
      for (int path = 0; path < 4; path++)
        active_offset[path] <= shadow_offset[path];
    end

  assign shadow_rd_off = shadow_offset[shadow_rd_path];

  // ==========================================================================
  // Offset subtraction with saturation
  // ==========================================================================

  for (genvar path = 0; path < 4; path++) begin : g_path
    logic [13:0] corrected;

    offset_subtractor u_subtractor (
      .sample    (adc_q[12*path +: 12]),
      .offset    (active_offset[path]),
      .corrected (corrected)
    );

    always_ff @(posedge clk)
      sample_out[14*path +: 14] <= corrected;
  end

endmodule
