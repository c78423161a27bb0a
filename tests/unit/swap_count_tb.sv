// ============================================================================
// swap_count_tb.sv   SWAP_COUNT unit test of the control port
// ============================================================================

`timescale 1ns/1ps

module swap_count_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int TAPS = 4;

  localparam bit [15:0] REG_SWAP_COUNT = 16'h0008;

  localparam real SMP_PERIOD = 12.121;
  localparam real CTL_PERIOD = 50.0;
  localparam real CTL_PHASE  = 3.7;     // ctl_clk start, off the smp_clk edges
  localparam real SMP_SKEW   = 1.0;     // drive point after smp_clk rises
  localparam real CTL_SKEW   = 2.0;     // drive and sample point after ctl_clk rises

  localparam int ACK_EDGES  = 8;        // free access, edges after the one that sees ctl_req
  localparam int HANG_EDGES = 200;
  localparam int RESET_WAIT = 6;        // ctl_clk cycles after the sample-domain reset

  localparam real TIME_LIMIT = 20_000_000.0;   // ns

  // Every read source other than SWAP_COUNT carries a nonzero pattern, so a
  // read routed to the wrong source cannot return the expected count.
  localparam logic [31:0]  UNIT_PATTERN    = 32'hC3A5_5A3C;
  localparam logic [127:0] MEMORY_PATTERN  = {4{32'h9669_F00F}};
  localparam logic [31:0]  HISTORY_PATTERN = 32'h7E81_18E7;

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic        clk        = 1'b0;
  logic        rst        = 1'b1;
  logic        ctl_clk    = 1'b0;
  logic        ctl_rst    = 1'b1;
  logic        ctl_req    = 1'b0;
  logic        ctl_we     = 1'b0;
  logic [15:0] ctl_addr   = '0;
  logic [31:0] ctl_wdata  = '0;
  wire         ctl_ack;
  wire  [31:0] ctl_rdata;
  logic        adc_frame  = 1'b0;
  logic        swap_armed = 1'b0;
  logic        swap_done  = 1'b0;

  wire [15:0] reg_addr;
  wire [31:0] reg_wdata;
  wire        state_write;
  wire        poly_write;
  wire        tap_write;
  wire        offset_write;
  wire        template_write;
  wire        template_read;
  wire        average_read;
  wire        history_read;
  wire        swap_request;
  wire        cancel_request;
  wire        loop_next;
  wire [3:0]  k_next;
  wire [15:0] delay_next;
  wire [17:0] step_next;

  ctl_port #(
    .TAPS (TAPS)
  ) dut (
    .ctl_clk        (ctl_clk),
    .ctl_rst        (ctl_rst),
    .ctl_req        (ctl_req),
    .ctl_we         (ctl_we),
    .ctl_addr       (ctl_addr),
    .ctl_wdata      (ctl_wdata),
    .ctl_ack        (ctl_ack),
    .ctl_rdata      (ctl_rdata),
    .clk            (clk),
    .rst            (rst),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .state_write    (state_write),
    .poly_write     (poly_write),
    .tap_write      (tap_write),
    .offset_write   (offset_write),
    .template_write (template_write),
    .template_read  (template_read),
    .average_read   (average_read),
    .history_read   (history_read),
    .swap_request   (swap_request),
    .cancel_request (cancel_request),
    .loop_next      (loop_next),
    .k_next         (k_next),
    .delay_next     (delay_next),
    .step_next      (step_next),
    .state          (3'd0),
    .swap_pending   (1'b0),
    .log_busy       (1'b0),
    .cor_valid      (1'b0),
    .missed         (16'd0),
    .adc_frame      (adc_frame),
    .swap_armed     (swap_armed),
    .swap_done      (swap_done),
    .unit_rdata     (UNIT_PATTERN),
    .shadow_tap     (10'h2A5),
    .shadow_offset  (14'h1A5A),
    .template_rdata (MEMORY_PATTERN),
    .average_rdata  (MEMORY_PATTERN),
    .history_rdata  (HISTORY_PATTERN)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(SMP_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(CTL_PHASE);
    forever #(CTL_PERIOD / 2.0) ctl_clk = ~ctl_clk;
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  int        miss_count = 0;
  int        read_count = 0;
  int        swap_reads = 0;    // reads that executed in a swap's cycle
  bit [15:0] seen_one   = '0;
  bit [15:0] seen_zero  = '0;

  function automatic void miss(string text);
    miss_count++;
    $display("SWAP_COUNT UNIT MISS %s", text);
  endfunction

  task automatic finish_run();
    for (int b = 0; b < 16; b++)
      if (!seen_one[b] || !seen_zero[b])
        miss($sformatf("bit %0d was not read both as 1 and as 0", b));
    if (swap_reads == 0)
      miss("no read executed in the cycle of a swap");
    $display("SWAP_COUNT UNIT READS %0d, %0d of them executed in the cycle of a swap", read_count, swap_reads);
    if (miss_count == 0) begin
      $display("SWAP_COUNT UNIT PASS");
      $finish;
    end
    $fatal(1, "SWAP_COUNT UNIT FAIL %0d misses in %0d reads", miss_count, read_count);
  endtask

  initial begin
    #(TIME_LIMIT);
    miss("time limit reached");
    finish_run();
  end

  // ==========================================================================
  // Swap inputs
  // ==========================================================================

  // Swaps performed since the sample-domain reset, kept whole so the expected
  // register value is its low 16 bits.
  int performed = 0;

  task automatic smp_tick();
    @(posedge clk);
    #(SMP_SKEW);
  endtask

  task automatic drive_swap(bit frame, bit armed, bit done);
    adc_frame  = frame;
    swap_armed = armed;
    swap_done  = done;
  endtask

  // A record start with the swap armed, then the cycle after it as the
  // capture unit shows it, armed and done
  task automatic perform_swaps(int count);
    repeat (count) begin
      drive_swap(1'b1, 1'b1, 1'b0);
      smp_tick();
      performed++;
      drive_swap(1'b0, 1'b1, 1'b1);
      smp_tick();
    end
    drive_swap(1'b0, 1'b0, 1'b0);
  endtask

  task automatic swap_up_to(int total);
    perform_swaps(total - performed);
  endtask

  // Every input combination other than a swap, first held for three cycles
  // each, then for one
  task automatic drive_non_swaps();
    for (int round = 0; round < 2; round++)
      for (int code = 0; code < 8; code++)
        if (code != 6) begin
          drive_swap(code[2], code[1], code[0]);
          repeat (round == 0 ? 3 : 1) smp_tick();
        end
    drive_swap(1'b0, 1'b0, 1'b0);
    smp_tick();
  endtask

  // ==========================================================================
  // Execution probe
  // ==========================================================================

  // The cycle in which an access executes is not visible at the ports, so the
  // unit's execute strobe is watched to name it. The read must return the
  // count from before a swap performed in that same cycle.
  int execute_total   = -1;
  bit execute_in_swap = 1'b0;

  always @(posedge clk)
    if (dut.execute === 1'b1) begin
      execute_total   = performed;
      execute_in_swap = adc_frame & swap_armed & ~swap_done;
    end

  // ==========================================================================
  // Control-port master
  // ==========================================================================

  int request_total = 0;        // performed when ctl_req rose
  int ack_total     = 0;        // performed when ctl_ack was seen

  task automatic ctl_tick();
    @(posedge ctl_clk);
    #(CTL_SKEW);
  endtask

  task automatic access(bit we, bit [15:0] addr, bit [31:0] data, output bit [31:0] rdata);
    int edges;

    ctl_tick();
    if (ctl_ack !== 1'b0)
      miss($sformatf("ctl_ack is %b before a request to 0x%04h", ctl_ack, addr));

    // Four-phase request
    ctl_we        = we;
    ctl_addr      = addr;
    ctl_wdata     = data;
    ctl_req       = 1'b1;
    request_total = performed;
    execute_total = -1;
    edges         = -1;
    do begin
      ctl_tick();
      edges++;
    end while (ctl_ack !== 1'b1 && edges < ACK_EDGES + HANG_EDGES);

    if (ctl_ack !== 1'b1) begin
      miss($sformatf("access to 0x%04h (we %b) never acknowledged", addr, we));
      finish_run();
    end
    if (edges > ACK_EDGES)
      miss($sformatf("access to 0x%04h (we %b) acknowledged %0d edges after the request was seen, bound %0d",
                     addr, we, edges, ACK_EDGES));
    ack_total = performed;
    rdata     = ctl_rdata;
    if (execute_total < 0)
      miss($sformatf("access to 0x%04h (we %b) acknowledged without executing", addr, we));
    if (we && ctl_rdata !== 32'h0)
      miss($sformatf("write to 0x%04h acknowledged with ctl_rdata 0x%08h", addr, ctl_rdata));

    ctl_req = 1'b0;
    ctl_tick();
    if (ctl_ack !== 1'b0)
      miss($sformatf("ctl_ack still %b one edge after ctl_req fell", ctl_ack));
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic read_count_expect(string what);
    bit [31:0] data;
    bit [15:0] expected;

    expected = performed[15:0];
    access(1'b0, REG_SWAP_COUNT, 32'h0, data);
    read_count++;
    seen_one  |= expected;
    seen_zero |= ~expected;
    if (data[31:16] !== 16'h0)
      miss($sformatf("%s: bits 31:16 read 0x%04h", what, data[31:16]));
    if (data[15:0] !== expected)
      miss($sformatf("%s: read 0x%04h after %0d swaps, expected 0x%04h",
                     what, data[15:0], performed, expected));
  endtask

  // Nothing else is written in this test, so the configuration outputs stay
  // at their reset value 0 and no write strobe may pulse.
  bit strobe_seen = 1'b0;

  always @(posedge clk)
    if (state_write | poly_write | tap_write | offset_write | template_write | swap_request | cancel_request)
      strobe_seen = 1'b1;

  task automatic write_count(bit [31:0] value);
    bit [31:0] data;

    strobe_seen = 1'b0;
    access(1'b1, REG_SWAP_COUNT, value, data);
    if (strobe_seen)
      miss($sformatf("write of 0x%08h to SWAP_COUNT pulsed a write strobe", value));
    if ({loop_next, k_next, delay_next, step_next} !== '0)
      miss($sformatf("write of 0x%08h to SWAP_COUNT changed loop %b, k %0d, delay %0d, step 0x%05h",
                     value, loop_next, k_next, delay_next, step_next));
  endtask

  // The read executes between the request and the acknowledge, so it returns
  // a count between the two, taken modulo 2^16, and exactly the count at the
  // start of its execution cycle.
  task automatic read_during_swaps(int lead);
    bit [31:0] data;
    bit [15:0] low;
    bit [15:0] span;

    fork
      perform_swaps(80);
      begin
        repeat (lead) smp_tick();
        access(1'b0, REG_SWAP_COUNT, 32'h0, data);
      end
    join
    read_count++;

    low  = request_total[15:0];
    span = ack_total[15:0] - low;
    if (data[31:16] !== 16'h0)
      miss($sformatf("read during swaps: bits 31:16 read 0x%04h", data[31:16]));
    if (data[15:0] - low > span)
      miss($sformatf("read during swaps: read 0x%04h, outside 0x%04h to 0x%04h",
                     data[15:0], low, ack_total[15:0]));
    if (data[15:0] !== execute_total[15:0])
      miss($sformatf("read during swaps: read 0x%04h, count 0x%04h when the read executed%s",
                     data[15:0], execute_total[15:0], execute_in_swap ? ", in a swap's cycle" : ""));
    if (execute_in_swap)
      swap_reads++;
  endtask

  task automatic reset_both();
    rst     = 1'b1;
    ctl_rst = 1'b1;
    repeat (4) @(posedge ctl_clk);
    #(CTL_SKEW);
    ctl_rst = 1'b0;
    smp_tick();
    rst       = 1'b0;
    performed = 0;
    repeat (RESET_WAIT) ctl_tick();
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin
    reset_both();
    read_count_expect("after reset");

    // Low counts, with non-swaps and a write in between
    swap_up_to(1);
    read_count_expect("count 1");
    swap_up_to(2);
    read_count_expect("count 2");
    swap_up_to(3);
    read_count_expect("count 3");

    drive_non_swaps();
    read_count_expect("count 3 after non-swap cycles");

    write_count(32'hFFFF_FFFF);
    read_count_expect("count 3 after writing 0xFFFFFFFF");

    // Carries into bits 6, 8 and 12
    swap_up_to(63);
    read_count_expect("count 63");
    swap_up_to(64);
    read_count_expect("count 64");
    swap_up_to(255);
    read_count_expect("count 255");
    swap_up_to(256);
    read_count_expect("count 256");
    swap_up_to(4095);
    read_count_expect("count 4095");
    swap_up_to(4096);
    read_count_expect("count 4096");

    // Reads that race the swaps, at several phases
    for (int lead = 0; lead < 16; lead++)
      read_during_swaps(lead);
    read_count_expect("after the reads during swaps");

    // Alternate bit patterns
    swap_up_to(32'h5555);
    read_count_expect("count 0x5555");
    write_count(32'h0000_0000);
    read_count_expect("count 0x5555 after writing 0");
    swap_up_to(32'hAAAA);
    read_count_expect("count 0xAAAA");
    write_count(32'hFFFF_FFFF);
    read_count_expect("count 0xAAAA after writing 0xFFFFFFFF");

    // Wrap
    swap_up_to(65535);
    read_count_expect("count 65535");
    drive_non_swaps();
    read_count_expect("count 65535 after non-swap cycles");
    swap_up_to(65536);
    read_count_expect("wrap from 65535");
    swap_up_to(65537);
    read_count_expect("first count after the wrap");

    // A control-domain reset leaves the count
    swap_up_to(65537 + 32'h1234);
    ctl_rst = 1'b1;
    repeat (3) ctl_tick();
    ctl_rst = 1'b0;
    repeat (2) ctl_tick();
    read_count_expect("after a control-domain reset");

    // A sample-domain reset clears it
    smp_tick();
    rst = 1'b1;
    repeat (4) smp_tick();
    rst       = 1'b0;
    performed = 0;
    repeat (RESET_WAIT) ctl_tick();
    read_count_expect("after a sample-domain reset");
    swap_up_to(1);
    read_count_expect("count 1 after a sample-domain reset");

    finish_run();
  end

endmodule
