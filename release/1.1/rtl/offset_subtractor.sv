// ============================================================================
// offset_subtractor.sv   saturating 4x - offset, prefix carry tree
// ============================================================================

module offset_subtractor (
  input  logic [11:0] sample,
  input  logic [13:0] offset,
  output logic [13:0] corrected
);

  // ==========================================================================
  // Operands of 4x + ~offset + 1
  // ==========================================================================

  // Bits 1:0 of 4x are zero, so the two low difference bits and the carry
  // into bit 2 depend on the offset alone.
  logic [12:0] augend;
  logic [12:0] addend;
  logic [12:0] propagate;
  logic [1:0]  difference_low;
  logic        carry_low;

  assign augend         = {sample[11], sample};
  assign addend         = ~{offset[13], offset[13:2]};
  assign propagate      = augend ^ addend;
  assign difference_low = {offset[1] ^ offset[0], offset[0]};
  assign carry_low      = ~(offset[1] | offset[0]);

  // ==========================================================================
  // Carries into bits 2 to 14, Sklansky tree
  // ==========================================================================

  // Element 0 is the carry into bit 2 and element k is bit k+1. Every merge
  // output carries keep, because synthesis otherwise rebuilds the tree as a
  // chain of extracted half adders.
  for (genvar level = 0; level <= 4; level++) begin : g_prefix
    logic [12:0] group_generate;

    if (level < 4) begin : g_span
      logic [12:(1 << level)] group_propagate;
    end

    if (level == 0) begin : g_bits
      assign group_generate         = {augend[11:0] & addend[11:0], carry_low};
      assign g_span.group_propagate = propagate[11:0];
    end else begin : g_merge
      localparam int HALF = 1 << (level - 1);

      for (genvar position = 0; position < 13; position++) begin : g_position
        localparam int LOWER = ((position / HALF) * HALF) - 1;

        if ((position / HALF) % 2 == 1) begin : g_join
          (* keep *) logic merged_generate;

          assign merged_generate          = g_prefix[level-1].group_generate[position]
                                          | (g_prefix[level-1].g_span.group_propagate[position] & g_prefix[level-1].group_generate[LOWER]);
          assign group_generate[position] = merged_generate;

          if (position >= (1 << level)) begin : g_pass
            (* keep *) logic merged_propagate;

            assign merged_propagate                 = g_prefix[level-1].g_span.group_propagate[position]
                                                    & g_prefix[level-1].g_span.group_propagate[LOWER];
            assign g_span.group_propagate[position] = merged_propagate;
          end
        end else begin : g_copy
          assign group_generate[position] = g_prefix[level-1].group_generate[position];

          if (position >= (1 << level)) begin : g_pass
            assign g_span.group_propagate[position] = g_prefix[level-1].g_span.group_propagate[position];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Difference and saturation
  // ==========================================================================

  logic [14:0] difference;
  logic        overflow;

  assign difference = {propagate ^ g_prefix[4].group_generate, difference_low};
  assign overflow   = difference[14] ^ difference[13];
  assign corrected  = overflow ? {difference[14], {13{~difference[14]}}} : difference[13:0];

endmodule
