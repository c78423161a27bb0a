// ============================================================================
// tap_multiplier.sv   Booth 14 x 10 product in carry-save form
// ============================================================================

module tap_multiplier (
  input  logic        clk,
  input  logic [13:0] sample,
  input  logic [4:0]  digit_one,
  input  logic [4:0]  digit_two,
  input  logic [4:0]  digit_negative,
  output logic [23:0] product_sum,
  output logic [23:0] product_carry
);

  // ==========================================================================
  // Partial product rows
  // ==========================================================================

  // Each row holds |digit| x sample in 15 bits, inverted for a negative digit,
  // with its sign bit inverted. The -2^14 that this leaves per row is folded
  // into the rounding constant of the path, and the +1 of a negative digit
  // sits in the free low bits of the next row.
  logic [14:0] single;
  logic [14:0] double;
  logic [14:0] selected [5];
  logic [14:0] flipped  [5];
  logic [23:0] row      [6];

  assign single = {sample[13], sample};
  assign double = {sample, 1'b0};

  for (genvar digit = 0; digit < 5; digit++) begin : g_row
    assign selected[digit] = ({15{digit_one[digit]}} & single) | ({15{digit_two[digit]}} & double);
    assign flipped[digit]  = selected[digit] ^ {15{digit_negative[digit]}};

    if (digit == 0) begin : g_first
      assign row[digit] = 24'({~flipped[digit][14], flipped[digit][13:0]});
    end else begin : g_next
      assign row[digit] = (24'({~flipped[digit][14], flipped[digit][13:0]}) << (2 * digit))
                        | (24'(digit_negative[digit-1]) << (2 * digit - 2));
    end
  end

  assign row[5] = 24'(digit_negative[4]) << 8;

  // ==========================================================================
  // Carry-save reduction, 6 rows to 2
  // ==========================================================================

  logic [23:0] sum_low;
  logic [23:0] carry_low;
  logic [23:0] sum_high;
  logic [23:0] carry_high;
  logic [23:0] sum_middle;
  logic [23:0] carry_middle;
  logic [23:0] sum_final;
  logic [23:0] carry_final;

  assign sum_low      = row[0] ^ row[1] ^ row[2];
  assign carry_low    = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
  assign sum_high     = row[3] ^ row[4] ^ row[5];
  assign carry_high   = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;

  assign sum_middle   = sum_low ^ carry_low ^ sum_high;
  assign carry_middle = ((sum_low & carry_low) | (sum_low & sum_high) | (carry_low & sum_high)) << 1;

  assign sum_final    = sum_middle ^ carry_middle ^ carry_high;
  assign carry_final  = ((sum_middle & carry_middle) | (sum_middle & carry_high) | (carry_middle & carry_high)) << 1;

  // ==========================================================================
  // Product register
  // ==========================================================================

  always_ff @(posedge clk) begin
    product_sum   <= sum_final;
    product_carry <= carry_final;
  end

endmodule
