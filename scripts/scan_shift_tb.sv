// ============================================================================
// scan_shift_tb.sv   shift through every scan chain of the netlist
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int MARGIN = 128;

  logic       smp_clk = 1'b0;
  logic       ctl_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  loure_tical dut (
    .smp_clk    (smp_clk),
    .smp_rst_n  (1'b1),
    .adc_data   (48'b0),
    .adc_frame  (1'b0),
    .pulse_mark (1'b0),
    .cor_data   (),
    .cor_valid  (),
    .ctl_clk    (ctl_clk),
    .ctl_rst_n  (1'b1),
    .ctl_req    (1'b0),
    .ctl_we     (1'b0),
    .ctl_addr   (16'b0),
    .ctl_wdata  (32'b0),
    .ctl_ack    (),
    .ctl_rdata  (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Patterns
  // ----------------------------------------------------------------------------

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (LENGTH[chain] > result)
        result = LENGTH[chain];
    return result;
  endfunction

  localparam int CLOCKS = longest() + MARGIN;

  bit [CLOCKS-1:0] pattern  [CHAINS];
  bit [CLOCKS-1:0] observed [CHAINS];

  // One 32-bit Galois LFSR with its own seed for each chain
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state = 32'h1F2E_3D4C ^ (32'h0101_0101 * (chain + 1));
      for (int clock = 0; clock < CLOCKS; clock++) begin
        pattern[chain][clock] = state[0];
        state = (state >> 1) ^ (state[0] ? 32'h8020_0003 : 32'h0);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------

  // Both clocks rise together at 25 MHz. No chain crosses between the domains,
  // so their relative phase does not matter.
  initial begin
    #1;
    for (int clock = 0; clock < CLOCKS; clock++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][clock];
      #19;
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][clock] = scan_out[chain];
      smp_clk = 1'b1;
      ctl_clk = 1'b1;
      #20;
      smp_clk = 1'b0;
      ctl_clk = 1'b0;
    end
    report();
    $finish;
  end

  // ----------------------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------------------

  // Before the clock t + 1 the output of a chain of length L must show the bit
  // shifted in at clock t - L + 1, that is pattern[t - L].
  function automatic int differences(int chain, int lag);
    int result = 0;
    for (int clock = lag; clock < CLOCKS; clock++)
      if (observed[chain][clock] != pattern[chain][clock - lag])
        result++;
    return result;
  endfunction

  task automatic report();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors = LENGTH[chain] > 0 ? differences(chain, LENGTH[chain]) : CLOCKS;
      string detail = TRACED[chain] ? "" : "broken in the database";
      if (errors) begin
        int found = -1;
        for (int lag = 1; lag <= CLOCKS - MARGIN && found < 0; lag++)
          if (differences(chain, lag) == 0)
            found = lag;
        if (detail != "")
          detail = {detail, ", "};
        detail = {detail, $sformatf("%0d of %0d bits differ, the output follows %s", errors,
                                    CLOCKS - LENGTH[chain],
                                    found < 0 ? "no shift of the input"
                                              : $sformatf("after %0d clocks", found))};
      end
      if (detail != "")
        detail = {" (", detail, ")"};
      if (errors || !TRACED[chain])
        failed++;
      $display("SCAN chain %0d length %0d %s%s", chain, LENGTH[chain],
               errors || !TRACED[chain] ? "FAIL" : "PASS", detail);
    end

    if (CHAINED_FLOPS != SCAN_FLOPS) begin
      failed++;
      $display("SCAN flops %0d, of which %0d lie on exactly one chain FAIL",
               SCAN_FLOPS, CHAINED_FLOPS);
    end else begin
      $display("SCAN flops %0d, every one on exactly one chain PASS", SCAN_FLOPS);
    end
    if (failed)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
  endtask

endmodule
