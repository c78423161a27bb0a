// ============================================================================
// tap_map.sv   skew-to-tap polynomial table and schedule
// ============================================================================

module tap_map #(
  parameter int TAPS = 6
) (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst,

  // polynomial table access
  input  logic        poly_write,
  input  logic [4:0]  poly_addr,
  input  logic [15:0] poly_wdata,
  output logic [15:0] poly_rdata,

  // candidate state, path p in bits 16p+15:16p
  input  logic [63:0] gain,
  input  logic [63:0] skew,

  // multipliers X and Y
  input  logic        start,
  output logic [16:0] x_a,
  output logic [17:0] x_b,
  output logic [16:0] y_a,
  output logic [17:0] y_b,
  input  logic [40:0] x_product,
  input  logic [40:0] y_product,

  // shadow taps
  output logic        tap_valid,
  output logic [1:0]  tap_path,
  output logic [2:0]  tap_index,
  output logic [9:0]  tap_value,
  output logic        done
);

  localparam int CENTRE = (TAPS + 1) / 2 - 1;

  // last cycle that starts a pair of tap products
  localparam int LAST_PAIR = 8 * TAPS + 3;

  // ==========================================================================
  // Polynomial table
  // ==========================================================================

  logic [15:0] poly_q [TAPS][3];

  always_ff @(posedge clk)
    if (rst) begin
      for (int j = 0; j < TAPS; j++)
        for (int c = 0; c < 3; c++)
          poly_q[j][c] <= (j == CENTRE && c == 0) ? 16'h4000 : 16'h0000;
    end else if (poly_write) begin
      poly_q[poly_addr[4:2]][poly_addr[1:0]] <= poly_wdata;
    end

  assign poly_rdata = poly_q[poly_addr[4:2]][poly_addr[1:0]];

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Per path p, with t counting cycles from the start:
  //   t = 2*TAPS*p              Y: q = skew * skew
  //   t = 5 + 2*(TAPS*p + j)    X: P2[j] * q,  Y: P1[j] * skew
  //   three cycles later        X: gain * v[j], when both products are in
  // Pairs take the odd cycles and the gain products the even ones, so the
  // two never meet on X. A product is in x_product/y_product three cycles
  // after the cycle that started it.
  logic       run_q;
  logic [6:0] time_q;
  logic [1:0] q_path_q;
  logic [1:0] pair_path_q;
  logic [2:0] pair_tap_q;
  logic       q_slot;
  logic       pair_slot;
  logic       gain_slot;

  assign q_slot    = run_q & ((time_q == 7'd0) | (time_q == 7'(2 * TAPS)) | (time_q == 7'(4 * TAPS)) | (time_q == 7'(6 * TAPS)));
  assign pair_slot = run_q & time_q[0] & (time_q >= 7'd5) & (time_q <= 7'(LAST_PAIR));

  always_ff @(posedge gated_clk)
    if (rst)
      run_q <= 1'b0;
    else if (start)
      run_q <= 1'b1;
    else if (time_q == 7'(LAST_PAIR))
      run_q <= 1'b0;

  always_ff @(posedge gated_clk)
    if (start) begin
      time_q      <= 7'd0;
      q_path_q    <= 2'd0;
      pair_path_q <= 2'd0;
      pair_tap_q  <= 3'd0;
    end else begin
      time_q <= time_q + 7'd1;
      if (q_slot)
        q_path_q <= q_path_q + 2'd1;
      if (pair_slot && pair_tap_q == 3'(TAPS - 1)) begin
        pair_tap_q  <= 3'd0;
        pair_path_q <= pair_path_q + 2'd1;
      end else if (pair_slot) begin
        pair_tap_q <= pair_tap_q + 3'd1;
      end
    end

  // ==========================================================================
  // Product tags
  // ==========================================================================

  // index 0: operands, 1: carry-save, 2: product
  logic [2:0] q_tag_q;
  logic [2:0] pair_tag_q;
  logic [2:0] gain_tag_q;
  logic [1:0] pair_path_tag_q [3];
  logic [2:0] pair_tap_tag_q  [3];
  logic [1:0] gain_path_tag_q [3];
  logic [2:0] gain_tap_tag_q  [3];

  assign gain_slot = pair_tag_q[2];

  always_ff @(posedge gated_clk)
    if (rst) begin
      q_tag_q    <= 3'd0;
      pair_tag_q <= 3'd0;
      gain_tag_q <= 3'd0;
    end else begin
      q_tag_q    <= {q_tag_q[1:0], q_slot};
      pair_tag_q <= {pair_tag_q[1:0], pair_slot};
      gain_tag_q <= {gain_tag_q[1:0], gain_slot};
    end

  always_ff @(posedge gated_clk) begin
    pair_path_tag_q[0] <= pair_path_q;
    pair_tap_tag_q[0]  <= pair_tap_q;
    gain_path_tag_q[0] <= pair_path_tag_q[2];
    gain_tap_tag_q[0]  <= pair_tap_tag_q[2];
    for (int i = 1; i < 3; i++) begin
      pair_path_tag_q[i] <= pair_path_tag_q[i-1];
      pair_tap_tag_q[i]  <= pair_tap_tag_q[i-1];
      gain_path_tag_q[i] <= gain_path_tag_q[i-1];
      gain_tap_tag_q[i]  <= gain_tap_tag_q[i-1];
    end
  end

  // ==========================================================================
  // Operands
  // ==========================================================================

  // q and both pair products are below 2^30, so bits 31:15 hold the shifted
  // value exactly, and v fits 18 bits.
  logic [16:0] q_value_q;
  logic [15:0] q_skew;
  logic [15:0] pair_skew;
  logic [15:0] pair_gain;
  logic [17:0] v;

  always_ff @(posedge gated_clk)
    if (q_tag_q[2])
      q_value_q <= y_product[31:15];

  assign q_skew    = skew[16*q_path_q +: 16];
  assign pair_skew = skew[16*pair_path_q +: 16];
  assign pair_gain = gain[16*pair_path_tag_q[2] +: 16];

  assign v = {{2{poly_q[pair_tap_tag_q[2]][0][15]}}, poly_q[pair_tap_tag_q[2]][0]} + {x_product[31], x_product[31:15]} + {y_product[31], y_product[31:15]};

  assign x_a = gain_slot ? {pair_gain[15], pair_gain} : {poly_q[pair_tap_q][2][15], poly_q[pair_tap_q][2]};
  assign x_b = gain_slot ? v : {q_value_q[16], q_value_q};
  assign y_a = q_slot ? {q_skew[15], q_skew} : {poly_q[pair_tap_q][1][15], poly_q[pair_tap_q][1]};
  assign y_b = q_slot ? {{2{q_skew[15]}}, q_skew} : {{2{pair_skew[15]}}, pair_skew};

  // ==========================================================================
  // Rounded taps
  // ==========================================================================

  // c = sat_10((gain * v + 2^19) >>> 20), with |gain * v| below 2^32
  logic [13:0] rounded;

  assign rounded = {x_product[32], x_product[32:20]} + {13'd0, x_product[19]};

  always_comb
    if (~(&rounded[13:9]) & (|rounded[13:9]))
      tap_value = rounded[13] ? 10'h200 : 10'h1ff;
    else
      tap_value = rounded[9:0];

  assign tap_valid = gain_tag_q[2];
  assign tap_path  = gain_path_tag_q[2];
  assign tap_index = gain_tap_tag_q[2];
  assign done      = gain_tag_q[2] & (gain_path_tag_q[2] == 2'd3) & (gain_tap_tag_q[2] == 3'(TAPS - 1));

endmodule
