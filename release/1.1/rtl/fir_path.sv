// ============================================================================
// fir_path.sv   taps, products and sum of one path
// ============================================================================

module fir_path #(
  parameter int TAPS = 6
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [14*TAPS-1:0]   samples,
  input  logic                 swap_in,
  input  logic                 tap_we,
  input  logic [2:0]           tap_index,
  input  logic [9:0]           tap_data,
  input  logic [2:0]           rd_index,
  output logic [9:0]           rd_tap,
  output logic [18:0]          rounded
);

  localparam int CENTRE = (TAPS + 1) / 2 - 1;

  // ==========================================================================
  // Booth radix-4 recoding
  // ==========================================================================

  // Digit i of a coefficient c is c[2i-1] + c[2i] - 2c[2i+1], returned as
  // {negative, two, one} with five bits each.
  function automatic logic [14:0] booth_digits(logic [9:0] coefficient);
    logic [10:0] bits;
    logic [4:0]  one;
    logic [4:0]  two;
    logic [4:0]  negative;

    bits = {coefficient, 1'b0};
    for (int digit = 0; digit < 5; digit++) begin
      one[digit]      = bits[2*digit+1] ^ bits[2*digit];
      two[digit]      = (bits[2*digit+2] ^ bits[2*digit+1]) & ~one[digit];
      negative[digit] = bits[2*digit+2];
    end
    return {negative, two, one};
  endfunction

  localparam logic [9:0]  IDENTITY_TAP    = 10'd256;
  localparam logic [14:0] IDENTITY_DIGITS = booth_digits(IDENTITY_TAP);

  // ==========================================================================
  // Coefficient registers
  // ==========================================================================

  // The active registers hold the Booth digits of the taps rather than the
  // taps, which takes the recoding off the product stage.
  logic        swap_q;
  logic [9:0]  shadow_tap    [TAPS];
  logic [14:0] active_digits [TAPS];

  // The keep stops synthesis from merging the four group copies into one
  // register that would drive every tap register of the bank.
  (* keep *)
  always_ff @(posedge clk)
    if (rst)
      swap_q <= 1'b0;
    else
      swap_q <= swap_in;

  always_ff @(posedge clk)
    if (rst) begin
      for (int tap = 0; tap < TAPS; tap++)
        shadow_tap[tap] <= (tap == CENTRE) ? IDENTITY_TAP : 10'd0;
    end else if (tap_we) begin
      for (int tap = 0; tap < TAPS; tap++)
        if (tap_index == 3'(tap))
          shadow_tap[tap] <= tap_data;
    end

  always_ff @(posedge clk)
    if (rst) begin
      for (int tap = 0; tap < TAPS; tap++)
        active_digits[tap] <= (tap == CENTRE) ? IDENTITY_DIGITS : 15'd0;
    end else if (swap_q) begin
      for (int tap = 0; tap < TAPS; tap++)
        active_digits[tap] <= booth_digits(shadow_tap[tap]);
    end

  always_comb begin
    rd_tap = 10'd0;
    for (int tap = 0; tap < TAPS; tap++)
      if (rd_index == 3'(tap))
        rd_tap = shadow_tap[tap];
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  logic [23:0] product_sum   [TAPS];
  logic [23:0] product_carry [TAPS];

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    tap_multiplier u_multiplier (
      .clk            (clk),
      .sample         (samples[14*tap +: 14]),
      .digit_one      (active_digits[tap][4:0]),
      .digit_two      (active_digits[tap][9:5]),
      .digit_negative (active_digits[tap][14:10]),
      .product_sum    (product_sum[tap]),
      .product_carry  (product_carry[tap])
    );
  end

  // ==========================================================================
  // Carry-save tree, products and rounding constant to 2
  // ==========================================================================

  // Each product leaves -2^14 x 341 of sign correction behind. The sum is
  // exact modulo 2^27, which holds every acc + 128 of 8 taps.
  localparam int          VECTORS  = 2 * TAPS + 1;
  localparam logic [26:0] ROUNDING = 27'(128 - TAPS * 16384 * 341);

  function automatic int level_count(int level);
    int count;
    count = VECTORS;
    for (int step = 0; step < level; step++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int level_total();
    int level;
    level = 0;
    while (level_count(level) > 2)
      level++;
    return level;
  endfunction

  localparam int LEVELS = level_total();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = level_count(level);

    logic [26:0] vector [COUNT];

    if (level == 0) begin : g_products
      for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
        assign vector[2*tap]   = 27'(product_sum[tap]);
        assign vector[2*tap+1] = 27'(product_carry[tap]);
      end
      assign vector[COUNT-1] = ROUNDING;
    end else begin : g_compress
      localparam int ABOVE  = level_count(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [26:0] first;
        logic [26:0] second;
        logic [26:0] third;

        assign first              = g_level[level-1].vector[3*group];
        assign second             = g_level[level-1].vector[3*group+1];
        assign third              = g_level[level-1].vector[3*group+2];
        assign vector[2*group]    = first ^ second ^ third;
        assign vector[2*group+1]  = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : g_rest
        assign vector[2*GROUPS+rest] = g_level[level-1].vector[3*GROUPS+rest];
      end
    end
  end

  logic [26:0] tree_sum_q;
  logic [26:0] tree_carry_q;

  always_ff @(posedge clk) begin
    tree_sum_q   <= g_level[LEVELS].vector[0];
    tree_carry_q <= g_level[LEVELS].vector[1];
  end

  // ==========================================================================
  // Carry-propagate add and rounding shift
  // ==========================================================================

  logic [18:0] rounded_next;

  rounding_adder u_adder (
    .augend (tree_sum_q),
    .addend (tree_carry_q),
    .result (rounded_next)
  );

  always_ff @(posedge clk)
    rounded <= rounded_next;

endmodule
