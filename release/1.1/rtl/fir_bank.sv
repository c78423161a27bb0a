// ============================================================================
// fir_bank.sv   fractional-delay FIR, four paths
// ============================================================================

module fir_bank #(
  parameter int TAPS = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [55:0] sample_in,
  input  logic        swap_in,
  input  logic        shadow_tap_we,
  input  logic [1:0]  shadow_tap_path,
  input  logic [2:0]  shadow_tap_index,
  input  logic [9:0]  shadow_tap_data,
  input  logic [1:0]  shadow_rd_path,
  input  logic [2:0]  shadow_rd_index,
  output logic [9:0]  shadow_rd_tap,
  output logic [55:0] cor_data,
  output logic        cor_valid
);

  // Window positions 0 to 11 are the samples of cycles t-1, t and t+1 in
  // stream order. Output 4t+p of path p uses positions 4+p-CENTRE onwards.
  localparam int CENTRE = (TAPS + 1) / 2 - 1;
  localparam int FIRST  = 4 - CENTRE;
  localparam int LAST   = 6 - CENTRE + TAPS;

  // ==========================================================================
  // Sample window
  // ==========================================================================

  // sample_in already holds cycle t+1 here, so only t and t-1 are delayed,
  // and of t-1 only the paths that some tap reaches.
  logic [55:0]                current_q;
  logic [55:14*FIRST]         previous_q;
  logic [14*LAST+13:14*FIRST] window;

  always_ff @(posedge clk) begin
    current_q  <= sample_in;
    previous_q <= current_q[55:14*FIRST];
  end

  assign window = {sample_in[14*(LAST-7)-1:0], current_q, previous_q};

  // ==========================================================================
  // Path groups
  // ==========================================================================

  logic [9:0]  path_rd_tap [4];
  logic [18:0] rounded     [4];

  for (genvar path = 0; path < 4; path++) begin : g_path
    fir_path #(
      .TAPS (TAPS)
    ) u_path (
      .clk       (clk),
      .rst       (rst),
      .samples   (window[14*(4+path-CENTRE) +: 14*TAPS]),
      .swap_in   (swap_in),
      .tap_we    (shadow_tap_we && shadow_tap_path == 2'(path)),
      .tap_index (shadow_tap_index),
      .tap_data  (shadow_tap_data),
      .rd_index  (shadow_rd_index),
      .rd_tap    (path_rd_tap[path]),
      .rounded   (rounded[path])
    );
  end

  assign shadow_rd_tap = path_rd_tap[shadow_rd_path];

  // ==========================================================================
  // Output valid
  // ==========================================================================

  // The first output whose window was captured after reset reaches the
  // output register at the eighth edge after reset.
  logic [2:0] fill_count;
  logic       filled;

  assign filled = (fill_count == 3'd7);

  always_ff @(posedge clk)
    if (rst)
      fill_count <= 3'd0;
    else if (!filled)
      fill_count <= fill_count + 3'd1;

  always_ff @(posedge clk)
    if (rst)
      cor_valid <= 1'b0;
    else
      cor_valid <= filled;

  // ==========================================================================
  // Saturation and output register
  // ==========================================================================

  logic [13:0] saturated [4];

  for (genvar path = 0; path < 4; path++) begin : g_saturate
    logic in_range;

    assign in_range        = (&rounded[path][18:13]) | ~(|rounded[path][18:13]);
    assign saturated[path] = in_range ? rounded[path][13:0] : {rounded[path][18], {13{~rounded[path][18]}}};

    always_ff @(posedge clk)
      if (rst || !filled)
        cor_data[14*path +: 14] <= 14'd0;
      else
        cor_data[14*path +: 14] <= saturated[path];
  end

endmodule
