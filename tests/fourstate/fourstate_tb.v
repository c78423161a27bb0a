// ============================================================================
// fourstate_tb.v   four-state check of the outputs after reset
// ============================================================================
// Two runs. By default the block starts in functional mode. With
// +TEST_START it starts in test mode, is reset there, and is then taken to
// functional mode under reset, as the interface specification, section 7.3,
// allows: both resets 0 before the change and for their minimum low times
// after it.
`timescale 1ns/1ps

module fourstate_tb;

  reg         smp_clk = 1'b0;
  reg         ctl_clk = 1'b0;
  reg         smp_rst_n = 1'bx;
  reg         ctl_rst_n = 1'bx;
  reg  [47:0] adc_data = 48'bx;
  reg         adc_frame = 1'bx;
  reg         pulse_mark = 1'bx;
  reg         ctl_req = 1'bx;
  reg         ctl_we = 1'bx;
  reg  [15:0] ctl_addr = 16'bx;
  reg  [31:0] ctl_wdata = 32'bx;
  reg         test_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg  [7:0]  scan_in = 8'b0;
  wire [55:0] cor_data;
  wire        cor_valid;
  wire        ctl_ack;
  wire [31:0] ctl_rdata;
  wire [7:0]  scan_out;
  integer     misses = 0;

  loure_tical dut (
    .smp_clk    (smp_clk),
    .smp_rst_n  (smp_rst_n),
    .adc_data   (adc_data),
    .adc_frame  (adc_frame),
    .pulse_mark (pulse_mark),
    .cor_data   (cor_data),
    .cor_valid  (cor_valid),
    .ctl_clk    (ctl_clk),
    .ctl_rst_n  (ctl_rst_n),
    .ctl_req    (ctl_req),
    .ctl_we     (ctl_we),
    .ctl_addr   (ctl_addr),
    .ctl_wdata  (ctl_wdata),
    .ctl_ack    (ctl_ack),
    .ctl_rdata  (ctl_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #6.0605 smp_clk = ~smp_clk;
  always #25 ctl_clk = ~ctl_clk;

  // Control outputs must be known, and data once the inputs are
  task check_known;
    input [255:0] label;
    input         with_data;
    begin
      if (^{ctl_ack, ctl_rdata} === 1'bx) begin
        $display("FOURSTATE MISS %0s: ctl_ack=%b ctl_rdata=%h", label, ctl_ack, ctl_rdata);
        misses = misses + 1;
      end
      if (cor_valid === 1'bx || (with_data && ^cor_data === 1'bx)) begin
        $display("FOURSTATE MISS %0s: cor_valid=%b cor_data=%h", label, cor_valid, cor_data);
        misses = misses + 1;
      end
      if (^scan_out === 1'bx) begin
        $display("FOURSTATE MISS %0s: scan_out=%b", label, scan_out);
        misses = misses + 1;
      end
    end
  endtask

  // Reset with unknown data inputs
  initial begin
    if ($test$plusargs("TEST_START")) begin
      $display("FOURSTATE RUN test_start");
      test_mode = 1'b1;
    end else begin
      $display("FOURSTATE RUN functional_start");
    end
    #3;
    smp_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    #400;
    ctl_req = 1'b0;
    smp_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    #300;
    check_known("after reset", 1'b0);
    adc_data = 48'h0;
    adc_frame = 1'b0;
    pulse_mark = 1'b0;
    #300;
    check_known("idle inputs", 1'b1);

    // Test mode to functional mode: resets 0 around the change
    if (test_mode) begin
      smp_rst_n = 1'b0;
      ctl_rst_n = 1'b0;
      #400;
      test_mode = 1'b0;
      #400;
      check_known("test_mode fall under reset", 1'b1);
      smp_rst_n = 1'b1;
      ctl_rst_n = 1'b1;
      #300;
      check_known("functional after test mode", 1'b1);
    end

    // One read of the identification register
    @(posedge ctl_clk);
    ctl_we <= 1'b0;
    ctl_addr <= 16'h0000;
    ctl_wdata <= 32'h0;
    ctl_req <= 1'b1;
    wait (ctl_ack === 1'b1);
    @(posedge ctl_clk);
    check_known("read", 1'b1);
    ctl_req <= 1'b0;
    wait (ctl_ack === 1'b0);
    #200;
    check_known("after read", 1'b1);

    if (misses == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL %0d misses", misses);
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("FOURSTATE FAIL watchdog");
    $finish;
  end

endmodule
