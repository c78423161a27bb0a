// ============================================================================
// pass_multiplier.sv   17x18 Booth multiplier, carry-save result
// ============================================================================

module pass_multiplier (
  input  logic        clk,
  input  logic [16:0] a,
  input  logic [17:0] b,
  output logic [40:0] sum,
  output logic [40:0] carry
);

  // Each row stands as {~sign, low bits} - 2^18 instead of being sign
  // extended. This is the sum of the nine -2^18 * 4^i terms, modulo 2^41.
  localparam logic [40:0] SIGN_FIX = 41'd0 - (41'd87381 << 18);

  // ==========================================================================
  // Operand stage, radix-4 Booth digits
  // ==========================================================================

  logic [17:0] a_wide;
  logic [8:0]  negative;
  logic [8:0]  single;
  logic [8:0]  double;
  logic [8:0]  negative_q;
  logic [8:0]  single_q;
  logic [8:0]  double_q;
  logic [17:0] b_q;

  assign a_wide = {a[16], a};

  always_comb
    for (int i = 0; i < 9; i++) begin
      negative[i] = a_wide[2*i+1];
      single[i]   = a_wide[2*i] ^ ((i == 0) ? 1'b0 : a_wide[2*i-1]);
      double[i]   = (a_wide[2*i+1] ^ a_wide[2*i]) & ~single[i];
    end

  always_ff @(posedge clk) begin
    negative_q <= negative;
    single_q   <= single;
    double_q   <= double;
    b_q        <= b;
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================

  logic [18:0] magnitude [9];
  logic [18:0] selected  [9];
  logic [40:0] row       [10];

  // The +1 of a negated row sits in the free low bits of the next row, and
  // that of the last row in the constant row.
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      magnitude[i] = ({19{single_q[i]}} & {b_q[17], b_q}) | ({19{double_q[i]}} & {b_q, 1'b0});
      selected[i]  = magnitude[i] ^ {19{negative_q[i]}};
      row[i]       = 41'({~selected[i][18], selected[i][17:0]}) << (2 * i);
    end
    for (int i = 1; i < 9; i++)
      row[i][2*i-2] = negative_q[i-1];
    row[9]     = SIGN_FIX;
    row[9][16] = negative_q[8];
  end

  // ==========================================================================
  // Carry-save tree, ten rows to two
  // ==========================================================================

  function automatic logic [81:0] compress(input logic [40:0] x, input logic [40:0] y, input logic [40:0] z);
    logic [40:0] bit_sum;
    logic [39:0] bit_carry;
    bit_sum   = x ^ y ^ z;
    bit_carry = (x[39:0] & y[39:0]) | (x[39:0] & z[39:0]) | (y[39:0] & z[39:0]);
    return {bit_carry, 1'b0, bit_sum};
  endfunction

  logic [40:0] sum_1a;
  logic [40:0] sum_1b;
  logic [40:0] sum_1c;
  logic [40:0] carry_1a;
  logic [40:0] carry_1b;
  logic [40:0] carry_1c;
  logic [40:0] sum_2a;
  logic [40:0] sum_2b;
  logic [40:0] carry_2a;
  logic [40:0] carry_2b;
  logic [40:0] sum_3;
  logic [40:0] carry_3;
  logic [40:0] sum_4;
  logic [40:0] carry_4;
  logic [40:0] sum_5;
  logic [40:0] carry_5;

  assign {carry_1a, sum_1a} = compress(row[0], row[1], row[2]);
  assign {carry_1b, sum_1b} = compress(row[3], row[4], row[5]);
  assign {carry_1c, sum_1c} = compress(row[6], row[7], row[8]);
  assign {carry_2a, sum_2a} = compress(sum_1a, carry_1a, sum_1b);
  assign {carry_2b, sum_2b} = compress(carry_1b, sum_1c, carry_1c);
  assign {carry_3, sum_3}   = compress(sum_2a, carry_2a, sum_2b);
  assign {carry_4, sum_4}   = compress(sum_3, carry_3, carry_2b);
  assign {carry_5, sum_5}   = compress(sum_4, carry_4, row[9]);

  always_ff @(posedge clk) begin
    sum   <= sum_5;
    carry <= carry_5;
  end

endmodule
