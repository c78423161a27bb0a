// ============================================================================
// rounding_adder.sv   prefix carry-propagate add, result bits 26:8
// ============================================================================

module rounding_adder (
  input  logic [26:0] augend,
  input  logic [26:0] addend,
  output logic [18:0] result
);

  // ==========================================================================
  // Carry out of the low byte, binary tree
  // ==========================================================================

  // The lowest bits of the carry vector are constant, so this tree is left
  // free for synthesis to fold.
  for (genvar level = 0; level <= 3; level++) begin : g_low
    localparam int NODES = 8 >> level;

    logic [NODES-1:0] group_generate;

    if (NODES > 1) begin : g_span
      logic [NODES-1:1] group_propagate;
    end

    if (level == 0) begin : g_bits
      assign group_generate         = augend[7:0] & addend[7:0];
      assign g_span.group_propagate = augend[7:1] ^ addend[7:1];
    end else begin : g_merge
      for (genvar node = 0; node < NODES; node++) begin : g_node
        assign group_generate[node] = g_low[level-1].group_generate[2*node+1]
                                    | (g_low[level-1].g_span.group_propagate[2*node+1] & g_low[level-1].group_generate[2*node]);

        if (node > 0) begin : g_pass
          assign g_span.group_propagate[node] = g_low[level-1].g_span.group_propagate[2*node+1]
                                              & g_low[level-1].g_span.group_propagate[2*node];
        end
      end
    end
  end

  // ==========================================================================
  // Carries into bits 8 to 26, Sklansky tree
  // ==========================================================================

  // Element 0 is the carry out of the low byte and element k is bit 7+k, so
  // the prefix over elements 0 to k is the carry into bit 8+k. A span that
  // reaches element 0 needs no propagate term. Every merge output carries
  // keep, because synthesis otherwise rebuilds the tree around extracted
  // half and full adder cells into a carry chain of 10 ns or more at ss.
  logic [18:0] propagate_high;

  assign propagate_high = augend[26:8] ^ addend[26:8];

  for (genvar level = 0; level <= 5; level++) begin : g_high
    logic [18:0] group_generate;

    if (level < 5) begin : g_span
      logic [18:(1 << level)] group_propagate;
    end

    if (level == 0) begin : g_bits
      assign group_generate         = {augend[25:8] & addend[25:8], g_low[3].group_generate[0]};
      assign g_span.group_propagate = propagate_high[17:0];
    end else begin : g_merge
      localparam int HALF = 1 << (level - 1);

      for (genvar position = 0; position < 19; position++) begin : g_position
        localparam int LOWER = ((position / HALF) * HALF) - 1;

        if ((position / HALF) % 2 == 1) begin : g_join
          (* keep *) logic merged_generate;

          assign merged_generate          = g_high[level-1].group_generate[position]
                                          | (g_high[level-1].g_span.group_propagate[position] & g_high[level-1].group_generate[LOWER]);
          assign group_generate[position] = merged_generate;

          if (position >= (1 << level)) begin : g_pass
            (* keep *) logic merged_propagate;

            assign merged_propagate                 = g_high[level-1].g_span.group_propagate[position]
                                                    & g_high[level-1].g_span.group_propagate[LOWER];
            assign g_span.group_propagate[position] = merged_propagate;
          end
        end else begin : g_copy
          assign group_generate[position] = g_high[level-1].group_generate[position];

          if (position >= (1 << level)) begin : g_pass
            assign g_span.group_propagate[position] = g_high[level-1].g_span.group_propagate[position];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Sum bits
  // ==========================================================================

  assign result = propagate_high ^ g_high[5].group_generate;

endmodule
