// ============================================================================
// loure_tical_tb.sv   self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Gated clock watch
// ============================================================================

// Rising edges of the averager's and the estimator's gated clocks, counted by
// tb/gate_watch.sv. Only scripts/bench_assert.sh compiles that file, because
// the sign-off bench may not reach inside the design. Without it the counts
// stay empty and the bench leaves the gated clocks out.
package gate_watch_pkg;
  int     averager_cells  = 0;
  int     estimator_cells = 0;
  int     other_cells     = 0;
  longint averager_edges  = 0;
  longint estimator_edges = 0;
endpackage

// ============================================================================
// Result watch
// ============================================================================

// Filled by tb/ctl_result_watch.sv, which scripts/bench_assert.sh binds into
// the control port for the same reason as the gate watch.
package result_watch_pkg;
  int     ports       = 0;
  longint held_cycles = 0;
endpackage

module loure_tical_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // TAPS of the default build. The register map check fails if it differs.
  localparam int TAPS = 4;
  localparam int H    = (TAPS + 1) / 2 - 1;

  localparam bit [31:0] ID_VALUE = 32'h4C54_0101;

  localparam bit [15:0] REG_ID          = 16'h0000;
  localparam bit [15:0] REG_CTRL        = 16'h0001;
  localparam bit [15:0] REG_STATUS      = 16'h0002;
  localparam bit [15:0] REG_ERROR       = 16'h0003;
  localparam bit [15:0] REG_AVG_CFG     = 16'h0004;
  localparam bit [15:0] REG_STEP        = 16'h0005;
  localparam bit [15:0] REG_PASS_COUNT  = 16'h0006;
  localparam bit [15:0] REG_PASS_CYCLES = 16'h0007;
  localparam bit [15:0] REG_SWAP_COUNT  = 16'h0008;

  localparam bit [31:0] CTRL_LOOP   = 32'h1;
  localparam bit [31:0] CTRL_SWAP   = 32'h2;
  localparam bit [31:0] CTRL_CANCEL = 32'h4;

  localparam bit [31:0] STATUS_STATE   = 32'h0000_0007;
  localparam bit [31:0] STATUS_PENDING = 32'h0000_0010;
  localparam bit [31:0] STATUS_ABORTED = 32'h0000_0020;
  localparam bit [31:0] STATUS_VALID   = 32'h0000_0100;
  localparam bit [31:0] STATUS_MISSED  = 32'hFFFF_0000;

  localparam bit [31:0] ERROR_SHADOW   = 32'h1;
  localparam bit [31:0] ERROR_SWAP     = 32'h2;
  localparam bit [31:0] ERROR_AVERAGER = 32'h4;

  localparam int IDLE       = 0;
  localparam int ACCUMULATE = 1;
  localparam int DRAIN      = 2;
  localparam int PASS       = 3;
  localparam int WAIT       = 4;

  localparam int ACK_EDGES  = 8;        // free access, edges after the one that sees ctl_req
  localparam int PASS_LIMIT = 2200;     // smp_clk cycles
  localparam int LOG_CYCLES = 16;
  localparam int POLL_LIMIT = 200000;   // smp_clk cycles
  localparam int HANG_EDGES = 20000;

  // No bound is stated for an access raised right after a reset. These allow the
  // two-cycle hold and the release synchronizer on top of the free access.
  localparam int SMP_RESET_EDGES = ACK_EDGES + 4;
  localparam int CTL_RESET_EDGES = ACK_EDGES + 2;

  localparam int OP_END   = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ  = 2;
  localparam int OP_POLL  = 3;
  localparam int OP_WAIT  = 4;
  localparam int OP_STREAM = 5;

  localparam real SMP_SKEW = 1.0;       // drive and sample point after smp_clk rises
  localparam real CTL_SKEW = 2.0;       // drive and sample point after ctl_clk rises

  localparam longint FAR = 64'sh3FFF_FFFF_FFFF_FFFF;

  function automatic bit [15:0] offset_addr(int p);
    return 16'h0010 + 16'(p);
  endfunction
  function automatic bit [15:0] gain_addr(int p);
    return 16'h0014 + 16'(p);
  endfunction
  function automatic bit [15:0] skew_addr(int p);
    return 16'h0018 + 16'(p);
  endfunction
  function automatic bit [15:0] poly_addr(int j, int c);
    return 16'h0020 + 16'(4 * j + c);
  endfunction
  function automatic bit [15:0] shadow_addr(int p, int j);
    return 16'h0040 + 16'(8 * p + j);
  endfunction
  function automatic bit [15:0] shadow_offset_addr(int p);
    return 16'h0060 + 16'(p);
  endfunction
  function automatic bit [15:0] template_addr(int p, int i);
    return 16'h1000 + 16'(512 * p + i);
  endfunction
  function automatic bit [15:0] average_addr(int p, int i);
    return 16'h2000 + 16'(512 * p + i);
  endfunction
  function automatic bit [15:0] history_addr(int i);
    return 16'h3000 + 16'(i);
  endfunction

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        smp_clk    = 1'b0;
  logic        smp_rst_n  = 1'b0;
  logic [47:0] adc_data   = '0;
  logic        adc_frame  = 1'b0;
  logic        pulse_mark = 1'b0;
  wire  [55:0] cor_data;
  wire         cor_valid;
  logic        ctl_clk   = 1'b0;
  logic        ctl_rst_n = 1'b0;
  logic        ctl_req   = 1'b0;
  logic        ctl_we    = 1'b0;
  logic [15:0] ctl_addr  = '0;
  logic [31:0] ctl_wdata = '0;
  wire         ctl_ack;
  wire  [31:0] ctl_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [7:0]  scan_in   = '0;
  wire  [7:0]  scan_out;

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

  bit monitor_on = 1'b0;
  int monitor_violations;

  ctl_monitor monitor (
    .ctl_clk    (ctl_clk),
    .ctl_rst_n  (ctl_rst_n),
    .ctl_req    (ctl_req),
    .ctl_ack    (ctl_ack),
    .ctl_rdata  (ctl_rdata),
    .enable     (monitor_on),
    .violations (monitor_violations)
  );

  // ==========================================================================
  // Run options and clocks
  // ==========================================================================

  string     test_name     = "";
  int        seed          = 1;
  bit        seeded        = 1'b0;
  real       smp_period    = 12.121;
  real       ctl_period    = 50.0;
  real       smp_phase     = 0.7071;
  real       ctl_phase     = 3.1416;
  bit        clocks_set    = 1'b0;
  realtime   smp_edge_time = 0;
  realtime   ctl_edge_time = 0;
  bit [31:0] random_state  = 32'h2545_F491;
  real       smp_stretch   = 0.0;

  function automatic bit [31:0] xorshift(bit [31:0] state);
    bit [31:0] next = state ^ (state << 13);
    next = next ^ (next >> 17);
    return next ^ (next << 5);
  endfunction

  function automatic bit [31:0] rand32();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic int rand_range(int low, int high);
    random_state = xorshift(random_state);
    return low + int'(random_state % 32'(high - low + 1));
  endfunction

  // smp_stretch lengthens the next low phase once, which moves every later
  // edge against ctl_clk and leaves the period as it was.
  initial begin : smp_clock
    real high;
    real low;
    real stretch;
    wait (clocks_set);
    high = $floor(smp_period * 500.0) / 1000.0;
    low  = smp_period - high;
    #(smp_phase);
    forever begin
      smp_clk       = 1'b1;
      smp_edge_time = $realtime;
      #(high);
      smp_clk     = 1'b0;
      stretch     = smp_stretch;
      smp_stretch = 0.0;
      #(low + stretch);
    end
  end

  initial begin : ctl_clock
    wait (clocks_set);
    #(ctl_phase);
    forever begin
      ctl_clk       = 1'b1;
      ctl_edge_time = $realtime;
      #(ctl_period / 2.0);
      ctl_clk = 1'b0;
      #(ctl_period / 2.0);
    end
  end

  // Acknowledge bounds in ctl_clk edges
  int pass_edges = 0;
  int log_edges  = 0;

  function automatic int edges_for(int smp_cycles);
    return int'($ceil(real'(smp_cycles) * smp_period / ctl_period)) + 1;
  endfunction

  function automatic int bound_for(bit we, bit [15:0] addr);
    if (addr >= 16'h1000 && addr < 16'h1800)
      return ACK_EDGES + pass_edges;
    if (we && addr >= 16'h0020 && addr < 16'h0020 + 16'(4 * TAPS) && addr[1:0] != 2'd3)
      return ACK_EDGES + pass_edges;
    if (!we && addr >= 16'h3000 && addr < 16'h3100)
      return ACK_EDGES + log_edges;
    return ACK_EDGES;
  endfunction

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int    miss_count   = 0;
  int    check_count  = 0;
  string group_name   = "";
  int    group_checks = 0;
  int    group_misses = 0;

  task automatic finish_run();
    report_gates();
    report_result_watch();
    if (miss_count == 0 && monitor_violations == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d check misses, %0d handshake violations", miss_count, monitor_violations);
    end
    $finish;
  endtask

  function automatic void miss(string text);
    miss_count++;
    group_misses++;
    if (miss_count <= 40)
      $display("BENCH FAIL %s (at %0.3f ns)", text, $realtime);
  endfunction

  function automatic void check(bit ok, string text);
    check_count++;
    group_checks++;
    if (!ok)
      miss(text);
  endfunction

  function automatic void group_begin(string name);
    group_name   = name;
    group_checks = 0;
    group_misses = 0;
  endfunction

  function automatic void group_end();
    if (group_misses == 0)
      $display("%s: %0d checks passed", group_name, group_checks);
    else
      $display("%s: %0d of %0d checks missed", group_name, group_misses, group_checks);
  endfunction

  realtime watchdog_at = 5.0e6;

  initial begin : watchdog
    wait (clocks_set);
    while ($realtime < watchdog_at)
      #(10000.0);
    $display("BENCH FAIL watchdog: run still going at %0.0f ns", $realtime);
    finish_run();
  end

  function automatic void watchdog_extend(real ns);
    watchdog_at = $realtime + ns;
  endfunction

  // ==========================================================================
  // Sample-side engine: stimulus, reference datapath, scoreboard
  // ==========================================================================

  longint cycle = 0;
  event   smp_tick;

  // Stimulus controls
  bit        rnd_data       = 1'b0;
  int        clip_permille  = 0;
  int        mark_permille  = 0;
  int        frame_permille = 0;
  bit        dc_en          = 1'b0;
  bit [47:0] dc_data        = '0;
  bit        inject_data_en = 1'b0;
  bit [47:0] inject_data    = '0;
  bit        inject_frame   = 1'b0;
  bit        inject_mark    = 1'b0;
  longint    inject_cycle   = 0;

  // Pins seen per cycle
  bit [55:0] output_ring [64];
  bit        valid_ring  [64];

  // Reference datapath
  bit     scoreboard_on      = 1'b0;
  int     sample_ring [16][4];
  int     tap_ring    [16][4][8];
  int     bank_offset [2][4];
  int     bank_tap    [2][4][8];
  bit     bank_cur           = 1'b0;
  bit     model_pending      = 1'b0;
  int     model_swaps        = 0;
  longint valid_from         = FAR;
  longint valid_until        = FAR;
  int     scoreboard_misses  = 0;
  longint scoreboard_checked = 0;
  longint rise_cycle         = -100;
  bit     rise_valid [17];

  // Averager sums of the current accumulation
  bit     avg_track   = 1'b0;
  longint avg_base [8];
  int     avg_windows = 0;
  longint avg_sum  [4][512];

  // Case playback
  localparam int STREAM_MAX  = 1 << 19;
  localparam int SCRIPT_MAX  = 16384;
  localparam int SEGMENT_MAX = 8;

  logic [49:0] stream_mem [0:STREAM_MAX + 1];
  logic [56:0] expect_mem [0:STREAM_MAX + 1];
  logic [83:0] pre_mem    [0:SCRIPT_MAX - 1];
  logic [83:0] post_mem   [0:SCRIPT_MAX - 1];
  int          script_op   [SCRIPT_MAX];
  bit [15:0]   script_addr [SCRIPT_MAX];
  bit [31:0]   script_data [SCRIPT_MAX];
  bit [31:0]   script_mask [SCRIPT_MAX];
  int          script_length = 0;

  string  case_name     = "";
  bit     case_on       = 1'b0;
  bit     case_workload = 1'b0;
  longint case_start    = 0;
  longint case_length   = 0;
  longint stream_n      = 0;
  longint stream_p      = 0;
  longint expect_n      = 0;
  longint expect_p      = 0;
  longint stream_base   = 0;
  longint expect_base   = 0;
  int     segment_count = 0;
  int     segment_next  = 0;
  longint case_checked  = 0;
  int     case_misses   = 0;
  longint case_cycles   = 0;
  longint case_valid    = 0;
  longint segment_stream [SEGMENT_MAX];
  longint segment_expect [SEGMENT_MAX];

  function automatic longint saturate(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low  = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low)  return low;
    return value;
  endfunction

  function automatic longint sign_extend(longint value, int bits);
    longint sign = longint'(1) <<< (bits - 1);
    return ((value & ((sign <<< 1) - 1)) ^ sign) - sign;
  endfunction

  function automatic bit [31:0] sign_extend32(longint value, int bits);
    return 32'(sign_extend(value, bits));
  endfunction

  function automatic bit [47:0] random_samples();
    bit [47:0] data;
    bit [31:0] r;
    for (int p = 0; p < 4; p++) begin
      r = rand32();
      if (clip_permille != 0 && int'(r % 1000) < clip_permille)
        data[12 * p +: 12] = r[20] ? 12'h7FF : 12'h800;
      else
        data[12 * p +: 12] = r[31:20];
    end
    return data;
  endfunction

  function automatic void model_identity();
    for (int b = 0; b < 2; b++)
      for (int p = 0; p < 4; p++) begin
        bank_offset[b][p] = 0;
        for (int j = 0; j < 8; j++)
          bank_tap[b][p][j] = (j == H) ? 256 : 0;
      end
  endfunction

  function automatic void model_reset_fall();
    valid_until   = cycle + 2;
    model_pending = 1'b0;
    model_swaps   = 0;
    avg_track     = 1'b0;
    model_identity();
  endfunction

  function automatic void model_reset_rise();
    valid_from  = cycle + 10;
    valid_until = FAR;
    rise_cycle  = cycle;
  endfunction

  function automatic void model_capture(longint c, bit [47:0] data, bit frame);
    int slot = int'(c % 16);
    if (frame && model_pending) begin
      bank_cur      = !bank_cur;
      model_pending = 1'b0;
      model_swaps++;
    end
    for (int p = 0; p < 4; p++) begin
      sample_ring[slot][p] = int'(saturate(4 * sign_extend(longint'(data[12 * p +: 12]), 12) - bank_offset[bank_cur][p], 14));
      for (int j = 0; j < 8; j++)
        tap_ring[slot][p][j] = bank_tap[bank_cur][p][j];
    end
  endfunction

  function automatic int model_out(longint t, int p);
    longint access = 0;
    longint n;
    for (int j = 0; j < TAPS; j++) begin
      n      = 4 * t + p - H + j;
      access = access + longint'(tap_ring[int'(t % 16)][p][j]) * longint'(sample_ring[int'((n >>> 2) % 16)][int'(n & 3)]);
    end
    return int'(saturate((access + 128) >>> 8, 14));
  endfunction

  function automatic void model_check(longint c);
    bit [55:0] expect_data  = '0;
    bit        expect_valid = 1'b0;
    int        value;
    longint    k;
    if (c >= valid_from && c <= valid_until) begin
      expect_valid = 1'b1;
      for (int p = 0; p < 4; p++) begin
        value                     = model_out(c - 7, p);
        expect_data[14 * p +: 14] = 14'(value);
        if (avg_track)
          for (int w = 0; w < avg_windows; w++) begin
            k = c - 7 - avg_base[w];
            if (k >= 0 && k < 512)
              avg_sum[p][k] = avg_sum[p][k] + value;
          end
      end
    end
    scoreboard_checked++;
    if (cor_valid !== expect_valid || cor_data !== expect_data) begin
      scoreboard_misses++;
      if (scoreboard_misses <= 8)
        miss($sformatf("cor_data in cycle %0d (input cycle %0d): valid %b data %014h, expected valid %b data %014h",
                       c, c - 7, cor_valid, cor_data, expect_valid, expect_data));
    end
  endfunction

  function automatic void case_check(longint c);
    longint    t = c - 7 - case_start;
    bit [56:0] line;
    if (t < 0 || t >= expect_n)
      return;
    if (t < stream_n) begin
      case_cycles++;
      if (cor_valid === 1'b1)
        case_valid++;
    end
    line = expect_mem[expect_base + 2 + (expect_p != 0 ? t % expect_p : t)];
    if (line[56]) begin
      case_checked++;
      if (cor_valid !== 1'b1 || cor_data !== line[55:0]) begin
        case_misses++;
        if (case_misses <= 8)
          miss($sformatf("case output for stream cycle %0d: valid %b data %014h, expected %014h",
                         t, cor_valid, cor_data, line[55:0]));
      end
    end
  endfunction

  initial begin : sample_engine
    bit [47:0] data;
    bit        frame;
    bit        mark;
    longint    c;
    longint    k;
    bit [49:0] line;
    forever begin
      @(posedge smp_clk);
      cycle = cycle + 1;
      #(SMP_SKEW);
      c                   = cycle;
      output_ring[c % 64] = cor_data;
      valid_ring[c % 64]  = cor_valid;
      if (c > rise_cycle && c <= rise_cycle + 16)
        rise_valid[c - rise_cycle] = cor_valid;

      // Stimulus for this cycle
      data  = '0;
      frame = 1'b0;
      mark  = 1'b0;
      if (case_on) begin
        k = c - case_start;
        if (k >= 0 && k < stream_n) begin
          line = stream_mem[stream_base + 2 + (stream_p != 0 ? k % stream_p : k)];
          {mark, frame, data} = line;
        end
      end else begin
        if (rnd_data)
          data = random_samples();
        if (dc_en)
          data = dc_data;
        if (mark_permille != 0 && int'(rand32() % 1000) < mark_permille)
          mark = 1'b1;
        if (frame_permille != 0 && int'(rand32() % 1000) < frame_permille)
          frame = 1'b1;
      end
      if (inject_data_en) begin
        data           = inject_data;
        inject_data_en = 1'b0;
        inject_cycle   = c;
      end
      if (inject_frame) begin
        frame        = 1'b1;
        inject_frame = 1'b0;
        inject_cycle = c;
      end
      if (inject_mark) begin
        mark         = 1'b1;
        inject_mark  = 1'b0;
        inject_cycle = c;
      end
      adc_data   = data;
      adc_frame  = frame;
      pulse_mark = mark;

      // Reference and comparison
      model_capture(c, data, frame);
      if (scoreboard_on)
        model_check(c);
      if (case_on)
        case_check(c);
      -> smp_tick;
    end
  end

  task automatic wait_smp(longint n);
    repeat (n) @(smp_tick);
  endtask

  task automatic wait_until_cycle(longint c);
    while (cycle < c)
      @(smp_tick);
  endtask

  // Load the next shadow set into the reference
  int set_offset [4];
  int set_tap    [4][8];

  function automatic void make_set(int kind);
    for (int p = 0; p < 4; p++) begin
      case (kind)
        0: set_offset[p]       = 0;
        1: set_offset[p]       = rand_range(-200, 200);
        default: set_offset[p] = int'(sign_extend(longint'(rand32()), 14));
      endcase
      for (int j = 0; j < 8; j++) begin
        if (j >= TAPS)
          set_tap[p][j] = 0;
        else if (kind == 0)
          set_tap[p][j] = (j == H) ? 256 : 0;
        else if (kind == 1)
          set_tap[p][j] = (j == H) ? rand_range(180, 300) : rand_range(-40, 40);
        else
          set_tap[p][j] = int'(sign_extend(longint'(rand32()), 10));
      end
    end
  endfunction

  function automatic void model_stage();
    for (int p = 0; p < 4; p++) begin
      bank_offset[!bank_cur][p] = set_offset[p];
      for (int j = 0; j < 8; j++)
        bank_tap[!bank_cur][p][j] = set_tap[p][j];
    end
  endfunction

  // ==========================================================================
  // Control-port master
  // ==========================================================================

  bit        master_go        = 1'b0;
  bit        master_now       = 1'b0;
  bit        master_we        = 1'b0;
  bit [15:0] master_addr      = '0;
  bit [31:0] master_wdata     = '0;
  int        master_bound     = ACK_EDGES;
  int        master_hold      = 0;
  bit [15:0] master_hold_addr = '0;
  bit [31:0] master_hold_data = '0;
  int        master_swerve    = 0;
  bit        master_abandon   = 1'b0;
  bit        master_abandoned = 1'b0;
  bit [31:0] master_rdata     = '0;
  int        master_edges     = 0;
  realtime   master_ack_time  = 0;
  realtime   ctl_tick_time    = -1.0;

  task automatic ctl_tick();
    @(posedge ctl_clk);
    #(CTL_SKEW);
    ctl_tick_time = $realtime;
  endtask

  task automatic wait_ctl(int n);
    repeat (n) ctl_tick();
  endtask

  initial begin : ctl_master
    int waited;
    forever begin
      wait (master_go);
      master_abandon   = 1'b0;
      master_abandoned = 1'b0;

      // Four-phase request
      if (!master_now) begin
        if ($realtime != ctl_tick_time)
          ctl_tick();
        waited = 0;
        while (ctl_ack !== 1'b0 && waited < 100) begin
          ctl_tick();
          waited++;
        end
        if (ctl_ack !== 1'b0)
          miss("ctl_ack still high 100 cycles after the previous access");
      end
      ctl_we       = master_we;
      ctl_addr     = master_addr;
      ctl_wdata    = master_wdata;
      ctl_req      = 1'b1;
      master_edges = -1;
      while (!master_abandon) begin
        ctl_tick();
        master_edges++;
        if (master_abandon || ctl_ack === 1'b1)
          break;

        // A master that breaks the hold rule, to show that only the launched values count
        if (master_swerve > 0 && master_edges == master_swerve) begin
          ctl_addr  = master_hold_addr;
          ctl_wdata = master_hold_data;
        end
        if (master_edges > master_bound + HANG_EDGES) begin
          miss($sformatf("access to 0x%04h never acknowledged", master_addr));
          finish_run();
        end
      end

      if (master_abandon) begin
        master_abandoned = 1'b1;
        ctl_req          = 1'b0;
      end else begin
        master_ack_time = $realtime;
        master_rdata    = ctl_rdata;
        if (master_edges > master_bound)
          miss($sformatf("access to 0x%04h (we %b) acknowledged %0d edges after the request was seen, bound %0d",
                         master_addr, master_we, master_edges, master_bound));
        if (master_we && ctl_rdata !== 32'h0)
          miss($sformatf("write 0x%04h acknowledged with ctl_rdata 0x%08h", master_addr, ctl_rdata));

        // Keep the request high with other inputs, as a slow master may
        if (master_hold > 0) begin
          ctl_addr  = master_hold_addr;
          ctl_wdata = master_hold_data;
          repeat (master_hold) ctl_tick();
          master_hold = 0;
        end

        ctl_req = 1'b0;
        waited  = 0;
        do begin
          ctl_tick();
          waited++;
        end while (ctl_ack !== 1'b0 && waited < 20 && !master_abandon);
      end
      master_now    = 1'b0;
      master_swerve = 0;
      master_go     = 1'b0;
    end
  end

  task automatic access_start(bit we, bit [15:0] addr, bit [31:0] data, int bound);
    wait (!master_go);
    master_we    = we;
    master_addr  = addr;
    master_wdata = data;
    master_bound = bound;
    master_go    = 1'b1;
  endtask

  task automatic access_wait();
    wait (!master_go);
  endtask

  task automatic access(bit we, bit [15:0] addr, bit [31:0] data, int bound);
    access_start(we, addr, data, bound);
    access_wait();
  endtask

  task automatic write_reg(bit [15:0] addr, bit [31:0] data);
    access(1'b1, addr, data, bound_for(1'b1, addr));
  endtask

  task automatic read_reg(bit [15:0] addr, output bit [31:0] data);
    access(1'b0, addr, 32'h0, bound_for(1'b0, addr));
    data = master_rdata;
  endtask

  task automatic read_expect(bit [15:0] addr, bit [31:0] value, bit [31:0] mask, string what);
    bit [31:0] data;
    read_reg(addr, data);
    check((data & mask) == (value & mask),
          $sformatf("%s: 0x%04h read 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, data, value, mask));
  endtask

  // ==========================================================================
  // Access scripts, from case files or built here
  // ==========================================================================

  function automatic void add_access(int op, bit [15:0] addr, bit [31:0] data, bit [31:0] mask);
    script_op[script_length]   = op;
    script_addr[script_length] = addr;
    script_data[script_length] = data;
    script_mask[script_length] = mask;
    if (script_length < SCRIPT_MAX - 1)
      script_length++;
  endfunction

  bit    script_go    = 1'b0;
  int    script_which = 0;
  string script_what  = "";

  initial begin : script_runner
    bit [83:0] line;
    bit [3:0]  op;
    bit [15:0] addr;
    bit [31:0] data;
    bit [31:0] mask;
    longint    start;
    int        limit;
    int        which;
    string     what;
    forever begin
      wait (script_go);
      which = script_which;
      what  = script_what;
      limit = (which == 2) ? script_length : SCRIPT_MAX;
      for (int k = 0; k < limit; k++) begin
        if (which == 2) begin
          op   = 4'(script_op[k]);
          addr = script_addr[k];
          data = script_data[k];
          mask = script_mask[k];
        end else begin
          line = (which == 0) ? pre_mem[k] : post_mem[k];
          {op, addr, data, mask} = line;
        end
        if (op == 4'(OP_END))
          break;
        case (op)
          4'(OP_WRITE): write_reg(addr, data);
          4'(OP_READ): begin
            access(1'b0, addr, 32'h0, bound_for(1'b0, addr));
            check((master_rdata & mask) == (data & mask),
                  $sformatf("%s, access %0d: 0x%04h read 0x%08h, expected 0x%08h under mask 0x%08h",
                            what, k, addr, master_rdata, data, mask));
          end
          4'(OP_POLL): begin
            start = cycle;
            do
              access(1'b0, addr, 32'h0, bound_for(1'b0, addr));
            while ((master_rdata & mask) != (data & mask) && cycle - start < POLL_LIMIT);
            check((master_rdata & mask) == (data & mask),
                  $sformatf("%s, access %0d: 0x%04h still 0x%08h after %0d cycles, waiting for 0x%08h under mask 0x%08h",
                            what, k, addr, master_rdata, POLL_LIMIT, data, mask));
          end
          4'(OP_WAIT):
            wait_smp(longint'(data));
          4'(OP_STREAM):
            if (which == 2)
              miss($sformatf("%s, access %0d: a stream segment outside a case", what, k));
            else
              play_segment(int'(data));
          default:
            miss($sformatf("%s, access %0d: unknown operation %0d", what, k, op));
        endcase
      end
      if (which == 2)
        script_length = 0;
      script_go = 1'b0;
    end
  end

  task automatic script_run(int which, string what);
    wait (!script_go);
    script_which = which;
    script_what  = what;
    script_go    = 1'b1;
    wait (!script_go);
  endtask

  task automatic run_script(string what);
    script_run(2, what);
  endtask

  task automatic poll_state(int state);
    add_access(OP_POLL, REG_STATUS, 32'(state), STATUS_STATE);
    run_script($sformatf("waiting for state %0d", state));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  realtime smp_rise_time = 0;

  function automatic bit apart_from(bit smp, bit ctl);
    realtime since_smp = $realtime - smp_edge_time;
    realtime since_ctl = $realtime - ctl_edge_time;
    bit      smp_ok    = since_smp >= 1.5 && since_smp <= smp_period - 1.5;
    bit      ctl_ok    = since_ctl >= 1.5 && since_ctl <= ctl_period - 1.5;
    return (smp_ok || !smp) && (ctl_ok || !ctl);
  endfunction

  task automatic wait_apart();
    while (!apart_from(1'b1, 1'b1))
      #(0.5);
  endtask

  task automatic wait_apart_ctl();
    while (!apart_from(1'b0, 1'b1))
      #(0.5);
  endtask

  task automatic abandon_access();
    ctl_req = 1'b0;
    if (master_go)
      master_abandon = 1'b1;
  endtask

  // Both domains, as a case run starts
  task automatic reset_both_domains(int ctl_cycles);
    wait_apart();
    smp_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    abandon_access();
    model_reset_fall();
    repeat (ctl_cycles) @(posedge ctl_clk);
    #(ctl_period * 0.37);
    ctl_rst_n = 1'b1;
    @(posedge smp_clk);
    #(smp_period * 0.43);
    smp_rst_n = 1'b1;
    model_reset_rise();
    smp_rise_time = $realtime;
  endtask

  // Sample domain alone; falls phase ns after a smp_clk edge
  task automatic smp_reset_pulse(real low, real phase);
    @(posedge smp_clk);
    #(phase);
    smp_rst_n = 1'b0;
    model_reset_fall();
    #(low);
    smp_rst_n = 1'b1;
    model_reset_rise();
    smp_rise_time = $realtime;
  endtask

  // Sample domain alone with test_mode at 1. The port drives the registers
  // without the two synchronizer edges, so cor_valid falls at the first edge
  // and rises at e8 (loure-tical interface specification, section 7.3).
  task automatic test_reset_pulse(real low, real phase);
    @(posedge smp_clk);
    #(phase);
    smp_rst_n = 1'b0;
    model_reset_fall();
    valid_until = cycle;
    #(low);
    smp_rst_n = 1'b1;
    model_reset_rise();
    valid_from    = cycle + 8;
    smp_rise_time = $realtime;
  endtask

  // Control domain alone, from now
  task automatic ctl_reset_pulse(real low);
    ctl_rst_n = 1'b0;
    abandon_access();
    #(low);
    ctl_rst_n = 1'b1;
  endtask

  task automatic start_bench();
    rnd_data       = 1'b0;
    dc_en          = 1'b0;
    clip_permille  = 0;
    mark_permille  = 0;
    frame_permille = 0;
    case_on        = 1'b0;
    reset_both_domains(10);
    monitor_on    = 1'b1;
    scoreboard_on = 1'b1;
    wait_smp(12);
    check_gates("IDLE after reset", 1'b0, 1'b0, 16);
  endtask

  // ==========================================================================
  // Gated clocks
  // ==========================================================================

  // The averager's gate is open in ACCUMULATE and DRAIN, the estimator's in
  // PASS, and a gate that is open in a cycle passes the edge that ends it.
  // The runs count edges only over windows whose states they know throughout.
  int     gate_windows   = 0;
  longint averager_from  = 0;
  longint estimator_from = 0;
  longint gates_from     = 0;

  function automatic bit gates_watched();
    return gate_watch_pkg::averager_cells + gate_watch_pkg::estimator_cells + gate_watch_pkg::other_cells > 0;
  endfunction

  task automatic gates_mark();
    wait_smp(1);
    averager_from  = gate_watch_pkg::averager_edges;
    estimator_from = gate_watch_pkg::estimator_edges;
    gates_from     = cycle;
  endtask

  function automatic void gates_expect(string what, longint averager, longint estimator);
    longint averager_seen  = gate_watch_pkg::averager_edges - averager_from;
    longint estimator_seen = gate_watch_pkg::estimator_edges - estimator_from;
    if (!gates_watched())
      return;
    gate_windows++;
    check(averager_seen == averager,
          $sformatf("%s: averager gated clock rose %0d times in cycles %0d to %0d, expected %0d",
                    what, averager_seen, gates_from, cycle - 1, averager));
    check(estimator_seen == estimator,
          $sformatf("%s: estimator gated clock rose %0d times in cycles %0d to %0d, expected %0d",
                    what, estimator_seen, gates_from, cycle - 1, estimator));
  endfunction

  task automatic check_gates(string what, bit averager_open, bit estimator_open, int cycles);
    gates_mark();
    wait_smp(cycles);
    gates_expect(what, averager_open ? cycles : 0, estimator_open ? cycles : 0);
  endtask

  function automatic void report_gates();
    if (!gates_watched()) begin
      $display("gated clocks: no gate watch in this build, not checked");
      return;
    end
    check(gate_watch_pkg::averager_cells == 1 && gate_watch_pkg::estimator_cells == 1 && gate_watch_pkg::other_cells == 0,
          $sformatf("gate watch bound to %0d averager, %0d estimator and %0d other clock-gate cells, expected one each",
                    gate_watch_pkg::averager_cells, gate_watch_pkg::estimator_cells, gate_watch_pkg::other_cells));
    $display("gated clocks: %0d windows checked", gate_windows);
  endfunction

  function automatic void report_result_watch();
    if (result_watch_pkg::ports == 0) begin
      $display("result watch: no watch in this build, not checked");
      return;
    end
    check(result_watch_pkg::ports == 1,
          $sformatf("result watch bound to %0d control ports, expected one", result_watch_pkg::ports));
    $display("result watch: %0d sample cycles with the acknowledge path at 1", result_watch_pkg::held_cycles);
  endfunction

  // ==========================================================================
  // Shared checks
  // ==========================================================================

  function automatic void queue_reset_values(bit [31:0] status_mask);
    add_access(OP_READ, REG_ID, ID_VALUE, '1);
    add_access(OP_READ, REG_CTRL, 32'h0, '1);
    add_access(OP_READ, REG_STATUS, STATUS_VALID, status_mask);
    add_access(OP_READ, REG_ERROR, 32'h0, '1);
    add_access(OP_READ, REG_AVG_CFG, 32'h0, '1);
    add_access(OP_READ, REG_STEP, 32'h0, '1);
    add_access(OP_READ, REG_PASS_COUNT, 32'h0, '1);
    add_access(OP_READ, REG_PASS_CYCLES, 32'h0, '1);
    add_access(OP_READ, REG_SWAP_COUNT, 32'h0, '1);
    for (int p = 0; p < 4; p++) begin
      add_access(OP_READ, offset_addr(p), 32'h0, '1);
      add_access(OP_READ, gain_addr(p), 32'h4000, '1);
      add_access(OP_READ, skew_addr(p), 32'h0, '1);
      add_access(OP_READ, shadow_offset_addr(p), 32'h0, '1);
      for (int j = 0; j < TAPS; j++)
        add_access(OP_READ, shadow_addr(p, j), (j == H) ? 32'd256 : 32'd0, '1);
    end
    for (int j = 0; j < TAPS; j++)
      for (int c = 0; c < 3; c++)
        add_access(OP_READ, poly_addr(j, c), (j == H && c == 0) ? 32'h4000 : 32'h0, '1);
  endfunction

  task automatic check_reset_values(string what);
    queue_reset_values('1);
    run_script(what);
  endtask

  // Write the staged set as the shadow set and read it back
  task automatic load_shadow();
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < TAPS; j++)
        add_access(OP_WRITE, shadow_addr(p, j), 32'(set_tap[p][j]) & 32'h3FF, '0);
      add_access(OP_WRITE, shadow_offset_addr(p), 32'(set_offset[p]) & 32'h3FFF, '0);
    end
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < TAPS; j++)
        add_access(OP_READ, shadow_addr(p, j), sign_extend32(set_tap[p][j], 10), '1);
      add_access(OP_READ, shadow_offset_addr(p), sign_extend32(set_offset[p], 14), '1);
    end
    run_script("shadow load");
    model_stage();
  endtask

  // Swaps counted since the last sample-domain reset, bits 31:16 at 0
  function automatic void queue_swap_count();
    add_access(OP_READ, REG_SWAP_COUNT, 32'(model_swaps % 65536), '1);
  endfunction

  task automatic check_swap_count(string what);
    queue_swap_count();
    run_script(what);
  endtask

  // Control-port swap at a frame, LOOP cleared
  task automatic swap_now(int delay);
    add_access(OP_WRITE, REG_CTRL, CTRL_SWAP, '0);
    add_access(OP_READ, REG_STATUS, STATUS_PENDING | IDLE, STATUS_PENDING | STATUS_STATE);
    run_script("swap request");
    model_pending = 1'b1;
    wait_smp(delay);
    inject_frame = 1'b1;
    wait_smp(1);
    add_access(OP_READ, REG_STATUS, IDLE, STATUS_PENDING | STATUS_STATE);
    queue_swap_count();
    run_script("swap done");
  endtask

  // One marker per window, extra ones in the first
  longint last_marker = 0;

  task automatic accumulate_windows(int windows, int delay, int extra);
    longint marker;
    for (int w = 0; w < windows; w++) begin
      inject_mark = 1'b1;
      wait_smp(1);
      marker      = inject_cycle;
      last_marker = marker;
      if (avg_windows < 8) begin
        avg_base[avg_windows] = marker + delay;
        avg_windows++;
      end
      if (w == 0)
        for (int e = 0; e < extra; e++) begin
          wait_smp(37 + 50 * e);
          inject_mark = 1'b1;
          wait_smp(1);
        end
      wait_until_cycle(marker + delay + 512 + 20);
    end
  endtask

  function automatic void avg_clear();
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 512; i++)
        avg_sum[p][i] = 0;
    avg_windows = 0;
    avg_track   = 1'b1;
  endfunction

  // Impulse on one path with every other input at 0. Returns the cycle of the impulse.
  task automatic impulse(int p, int value, output longint at);
    bit [47:0] data    = '0;
    data[12 * p +: 12] = 12'(value);
    inject_data        = data;
    inject_data_en     = 1'b1;
    wait_smp(1);
    at = inject_cycle;
    wait_smp(20);
  endtask

  // Response of the active taps to an impulse of 64 on path p in cycle at
  function automatic void check_impulse_response(int p, longint at, string what);
    longint m = 4 * at + p;
    longint n;
    int     expect_value;
    int     got;
    int     j;
    for (longint c = at + 3; c <= at + 12; c++)
      for (int q = 0; q < 4; q++) begin
        n            = 4 * (c - 7) + q;
        j            = int'(m - n + H);
        expect_value = (j >= 0 && j < TAPS) ? bank_tap[bank_cur][q][j] : 0;
        got          = int'(sign_extend(longint'(output_ring[c % 64][14 * q +: 14]), 14));
        check(got == expect_value,
              $sformatf("%s: impulse on path %0d, output path %0d cycle +%0d gave %0d, expected tap %0d = %0d",
                        what, p, q, c - at, got, j, expect_value));
      end
  endfunction

  // Pin-to-pin latency per path, identity set active
  task automatic measure_latency(output int latency);
    longint at;
    int     found;
    int     got;
    int     value;
    latency = -1;
    for (int p = 0; p < 4; p++) begin
      value = 100 + 37 * p;
      impulse(p, value, at);
      found = -1;
      for (int d = 1; d <= 16; d++)
        for (int q = 0; q < 4; q++) begin
          got = int'(sign_extend(longint'(output_ring[(at + d) % 64][14 * q +: 14]), 14));
          if (got != 0) begin
            check(q == p && got == 4 * value && found < 0,
                  $sformatf("impulse %0d on path %0d: path %0d gave %0d at +%0d cycles", value, p, q, got, d));
            if (q == p && found < 0)
              found = d;
          end
        end
      check(found == 7, $sformatf("latency of path %0d is %0d cycles, expected 7", p, found));
      if (p == 0)
        latency = found;
      else if (found != latency)
        latency = -1;
    end
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  function automatic bit file_exists(string path);
    int fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(string name, output bit ok);
    string dir = {"tests/cases/", name, "/"};
    ok         = 1'b1;
    foreach (pre_mem[k]) begin
      pre_mem[k]  = '0;
      post_mem[k] = '0;
    end
    foreach (stream_mem[k]) begin
      stream_mem[k] = '0;
      expect_mem[k] = '0;
    end
    if (!file_exists({dir, "stream.hex"}) || !file_exists({dir, "expect.hex"}) ||
        !file_exists({dir, "pre.hex"}) || !file_exists({dir, "post.hex"})) begin
      miss($sformatf("case %s: a file of %s is missing", name, dir));
      ok = 1'b0;
      return;
    end
    $readmemh({dir, "stream.hex"}, stream_mem);
    $readmemh({dir, "expect.hex"}, expect_mem);
    $readmemh({dir, "pre.hex"}, pre_mem);
    $readmemh({dir, "post.hex"}, post_mem);

    // Segment headers, up to the first N of 0
    segment_count = 0;
    stream_base   = 0;
    expect_base   = 0;
    case_length   = 0;
    while (ok && segment_count < SEGMENT_MAX && stream_base <= STREAM_MAX && stream_mem[stream_base] != '0) begin
      stream_n = longint'(stream_mem[stream_base]);
      stream_p = longint'(stream_mem[stream_base + 1]);
      expect_n = longint'(expect_base <= STREAM_MAX ? expect_mem[expect_base] : '0);
      expect_p = longint'(expect_base <= STREAM_MAX ? expect_mem[expect_base + 1] : '0);
      if (expect_n != stream_n ||
          stream_base + 2 + (stream_p != 0 ? stream_p : stream_n) > STREAM_MAX + 2 ||
          expect_base + 2 + (expect_p != 0 ? expect_p : expect_n) > STREAM_MAX + 2) begin
        miss($sformatf("case %s segment %0d: stream N %0d P %0d, expect N %0d P %0d out of range",
                       name, segment_count, stream_n, stream_p, expect_n, expect_p));
        ok = 1'b0;
      end else begin
        segment_stream[segment_count] = stream_base;
        segment_expect[segment_count] = expect_base;
        case_length  += stream_n;
        stream_base  += 2 + (stream_p != 0 ? stream_p : stream_n);
        expect_base  += 2 + (expect_p != 0 ? expect_p : expect_n);
        segment_count++;
      end
    end
    if (ok && segment_count == 0) begin
      miss($sformatf("case %s: stream.hex holds no segment", name));
      ok = 1'b0;
    end
    if (ok && expect_base <= STREAM_MAX && expect_mem[expect_base] != '0) begin
      miss($sformatf("case %s: expect.hex holds more segments than stream.hex", name));
      ok = 1'b0;
    end
    segment_next = 0;
  endtask

  longint pass_cycles_max = 0;

  task automatic read_pass_cycles();
    read_reg(REG_PASS_CYCLES, master_rdata);
    check(master_rdata <= PASS_LIMIT, $sformatf("PASS_CYCLES is %0d, above %0d", master_rdata, PASS_LIMIT));
    if (longint'(master_rdata) > pass_cycles_max)
      pass_cycles_max = longint'(master_rdata);
  endtask

  // One stream segment, with the sample inputs at 0 after it
  task automatic play_segment(int number);
    longint stop;
    longint length;
    int     misses_before  = case_misses;
    longint checked_before = case_checked;
    if (number != segment_next || number >= segment_count) begin
      miss($sformatf("case %s: segment %0d asked for, next is %0d of %0d",
                     case_name, number, segment_next, segment_count));
      return;
    end
    segment_next++;
    stream_base = segment_stream[number];
    expect_base = segment_expect[number];
    stream_n    = longint'(stream_mem[stream_base]);
    stream_p    = longint'(stream_mem[stream_base + 1]);
    expect_n    = longint'(expect_mem[expect_base]);
    expect_p    = longint'(expect_mem[expect_base + 1]);
    length      = (stream_n > expect_n) ? stream_n : expect_n;

    // Stream cycle 0 is the next cycle
    wait_smp(1);
    case_start = cycle + 1;
    case_on    = 1'b1;
    stop       = case_start + length + 8;
    while (cycle < stop) begin
      if (case_workload && stop - cycle > 2000) begin
        wait_smp(2000);
        read_pass_cycles();
      end else begin
        wait_until_cycle(stop);
      end
    end
    case_on = 1'b0;
    check(case_misses == misses_before,
          $sformatf("case %s segment %0d: %0d of %0d checked outputs differ", case_name, number,
                    case_misses - misses_before, case_checked - checked_before));
    check(case_checked > checked_before, $sformatf("case %s segment %0d: no output was checked", case_name, number));
  endtask

  task automatic play_case(string name, bit workload);
    bit ok;
    group_begin({"case ", name});
    load_case(name, ok);
    if (!ok) begin
      group_end();
      return;
    end
    watchdog_extend(real'(case_length + 3 * segment_count * POLL_LIMIT) * smp_period + 5.0e6);

    scoreboard_on  = 1'b0;
    rnd_data       = 1'b0;
    dc_en          = 1'b0;
    clip_permille  = 0;
    mark_permille  = 0;
    frame_permille = 0;
    case_workload  = workload;
    reset_both_domains(10);
    monitor_on = 1'b1;
    script_run(0, {name, "/pre.hex"});

    case_checked = 0;
    case_misses  = 0;
    case_cycles  = 0;
    case_valid   = 0;
    play_segment(0);
    script_run(1, {name, "/post.hex"});
    check(segment_next == segment_count,
          $sformatf("case %s: %0d of %0d segments played", name, segment_next, segment_count));
    $display("case %s: %0d segments, %0d stream cycles, %0d outputs checked",
             name, segment_count, case_length, case_checked);
    if (workload) begin
      read_pass_cycles();
      $display("FIGURE samples_per_cycle %0.3f", case_cycles > 0 ? 4.0 * real'(case_valid) / real'(case_cycles) : 0.0);
      $display("FIGURE pass_cycles %0d", pass_cycles_max);
      check(pass_cycles_max > 0, "no pass was seen in PASS_CYCLES during the workload");
    end
    group_end();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // ---- workload -------------------------------------------------------------

  task automatic run_workload();
    int latency;
    start_bench();
    group_begin("workload latency");
    measure_latency(latency);
    $display("FIGURE latency_cycles %0d", latency);
    group_end();
  endtask

  // ---- fir ------------------------------------------------------------------

  bit [31:0] swap_count_writes [4] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0001_0000};

  bit [15:0] swap_count_aliases [8] = '{
    16'h0009, 16'h000C, 16'h0088, 16'h0108, 16'h0408, 16'h0808, 16'h4008, 16'h8008};

  task automatic run_fir();
    longint at;
    start_bench();

    group_begin("fir clip codes");
    rnd_data      = 1'b1;
    clip_permille = 300;
    make_set(0);
    set_offset = '{2, -2, 8191, -8192};
    load_shadow();
    swap_now(3);
    wait_smp(300);
    set_offset = '{-8192, 8191, 2, -2};
    load_shadow();
    swap_now(5);
    wait_smp(300);
    make_set(2);
    set_offset = '{8191, -8192, -2, 2};
    load_shadow();
    swap_now(1);
    wait_smp(300);
    group_end();

    group_begin("fir random sets");
    clip_permille = 40;
    for (int k = 0; k < 8; k++) begin
      make_set(1 + k % 2);
      load_shadow();
      swap_now(k);
      wait_smp(200);
    end
    group_end();

    group_begin("fir impulse response");
    make_set(1);
    set_offset = '{0, 0, 0, 0};
    load_shadow();
    swap_now(2);
    rnd_data = 1'b0;
    wait_smp(20);
    for (int p = 0; p < 4; p++) begin
      impulse(p, 64, at);
      check_impulse_response(p, at, "fir");
    end
    group_end();

    group_begin("fir swap count");
    check(model_swaps == 12, $sformatf("fir run performed %0d swaps, expected 12", model_swaps));
    foreach (swap_count_writes[k]) begin
      add_access(OP_WRITE, REG_SWAP_COUNT, swap_count_writes[k], '0);
      queue_swap_count();
    end
    foreach (swap_count_aliases[k])
      add_access(OP_READ, swap_count_aliases[k], 32'h0, '1);
    add_access(OP_READ, REG_ERROR, 32'h0, '1);
    run_script("write to SWAP_COUNT");
    for (int k = 0; k < 3; k++) begin
      inject_frame = 1'b1;
      wait_smp(5);
    end
    add_access(OP_READ, REG_STATUS, IDLE, STATUS_STATE | STATUS_PENDING);
    queue_swap_count();
    run_script("frames with no swap pending");

    // Frames in three cycles in a row take one swap. The sets are equal, so
    // the reference does not follow it.
    write_reg(REG_CTRL, CTRL_SWAP);
    for (int k = 0; k < 3; k++) begin
      inject_frame = 1'b1;
      wait_smp(1);
    end
    model_swaps++;
    add_access(OP_READ, REG_STATUS, IDLE, STATUS_STATE | STATUS_PENDING);
    queue_swap_count();
    run_script("frames in a row");
    group_end();
  endtask

  // ---- swap -----------------------------------------------------------------

  // The ports do not show the cycle in which an access executes, so three
  // sweeps place it against a frame instead. Every access is launched from
  // a ctl_clk edge 2.0 ns to 3.6 ns after a smp_clk edge. The next five
  // ctl_clk edges then stay at least 0.9 ns clear of smp_clk, so each
  // access executes the same number of cycles after its launch.
  localparam int SWEEP = 16;

  task automatic access_aligned(bit we, bit [15:0] addr, bit [31:0] data, output longint at);
    real phase;
    int  ticks = 0;
    access_wait();
    do begin
      ctl_tick();
      ticks++;
      phase = ctl_tick_time - CTL_SKEW - smp_edge_time;
    end while ((ctl_ack !== 1'b0 || phase < 2.0 || phase > 3.6) && ticks < 64);
    if (ticks == 64)
      miss("no ctl_clk edge 2.0 ns to 3.6 ns after a smp_clk edge in 64 cycles");
    at = cycle;
    access_start(we, addr, data, ACK_EDGES);
  endtask

  task automatic frame_after_access(bit we, bit [15:0] addr, bit [31:0] data, int k, output int offset);
    longint at;
    access_aligned(we, addr, data, at);
    wait_smp(k);
    inject_frame = 1'b1;
    wait_smp(1);
    offset = int'(inject_cycle - at);
    access_wait();
  endtask

  // Frame offset at which the outcome changes, which it must do once
  function automatic int outcome_edge(bit outcome [SWEEP], int offsets [SWEEP], string what);
    int edge_at = -1;
    int changes = 0;
    for (int k = 1; k < SWEEP; k++)
      if (outcome[k] != outcome[k - 1]) begin
        changes++;
        edge_at = offsets[k];
      end
    check(changes == 1, $sformatf("%s: outcome changes %0d times over frame offsets %0d to %0d, expected once",
                                  what, changes, offsets[0], offsets[SWEEP - 1]));
    return edge_at;
  endfunction

  task automatic swap_cycle_sweeps();
    bit        read_new   [SWEEP];
    bit        cancel_met [SWEEP];
    bit        request_in [SWEEP];
    int        offsets    [SWEEP];
    int        count;
    int        read_edge;
    int        cancel_edge;
    int        request_edge;
    bit [31:0] data;

    // Read of SWAP_COUNT, a control-port swap pending
    for (int k = 0; k < SWEEP; k++) begin
      write_reg(REG_CTRL, CTRL_SWAP);
      count = model_swaps;
      frame_after_access(1'b0, REG_SWAP_COUNT, 32'h0, k, offsets[k]);
      data = master_rdata;
      check(data == 32'(count) || data == 32'(count + 1),
            $sformatf("SWAP_COUNT read around the swap at frame offset %0d gave %0d, expected %0d or %0d",
                      offsets[k], data, count, count + 1));
      read_new[k] = (data == 32'(count + 1));
      model_swaps++;
      add_access(OP_READ, REG_STATUS, IDLE, STATUS_STATE | STATUS_PENDING);
      queue_swap_count();
      run_script($sformatf("read sweep, frame offset %0d", offsets[k]));
    end

    // CTRL.CANCEL, a control-port swap pending
    for (int k = 0; k < SWEEP; k++) begin
      write_reg(REG_CTRL, CTRL_SWAP);
      count = model_swaps;
      frame_after_access(1'b1, REG_CTRL, CTRL_CANCEL, k, offsets[k]);
      read_reg(REG_SWAP_COUNT, data);
      check(data == 32'(count) || data == 32'(count + 1),
            $sformatf("SWAP_COUNT after a cancel at frame offset %0d is %0d, expected %0d or %0d",
                      offsets[k], data, count, count + 1));
      cancel_met[k] = (data == 32'(count));
      if (!cancel_met[k])
        model_swaps++;
      add_access(OP_READ, REG_STATUS, IDLE, STATUS_STATE | STATUS_PENDING);
      add_access(OP_READ, REG_ERROR, 32'h0, '1);
      queue_swap_count();
      inject_frame = 1'b1;
      wait_smp(2);
      run_script($sformatf("cancel sweep, frame offset %0d", offsets[k]));
    end

    // CTRL.SWAP with nothing pending, any swap it leaves pending cancelled
    for (int k = 0; k < SWEEP; k++) begin
      count = model_swaps;
      frame_after_access(1'b1, REG_CTRL, CTRL_SWAP, k, offsets[k]);
      read_reg(REG_SWAP_COUNT, data);
      check(data == 32'(count) || data == 32'(count + 1),
            $sformatf("SWAP_COUNT after a swap request at frame offset %0d is %0d, expected %0d or %0d",
                      offsets[k], data, count, count + 1));
      request_in[k] = (data == 32'(count + 1));
      if (request_in[k]) begin
        model_swaps++;
        add_access(OP_READ, REG_STATUS, IDLE, STATUS_STATE | STATUS_PENDING);
      end else begin
        add_access(OP_READ, REG_STATUS, IDLE | STATUS_PENDING, STATUS_STATE | STATUS_PENDING);
        add_access(OP_WRITE, REG_CTRL, CTRL_CANCEL, '0);
        add_access(OP_READ, REG_STATUS, IDLE, STATUS_STATE | STATUS_PENDING);
      end
      queue_swap_count();
      run_script($sformatf("request sweep, frame offset %0d", offsets[k]));
    end

    read_edge    = outcome_edge(read_new, offsets, "SWAP_COUNT read");
    cancel_edge  = outcome_edge(cancel_met, offsets, "CTRL.CANCEL");
    request_edge = outcome_edge(request_in, offsets, "CTRL.SWAP");
    $display("swap cycle: read returns the old count from frame offset %0d, cancel stops the swap from %0d, request is taken from %0d",
             read_edge, cancel_edge, request_edge);

    // An access that executes in cycle x changes the pending flag from x+1,
    // and a frame in t swaps only if the flag was set in t-1. A cancel or a
    // request in x therefore acts on frames from x+2 on, and a read in x must
    // return the old count for a frame in x. Reads and writes launched alike
    // are taken to execute in the same cycle, which the ports cannot show.
    check(cancel_edge == request_edge,
          $sformatf("cancel stops the swap from frame offset %0d, but a request is taken from %0d",
                    cancel_edge, request_edge));
    check(read_edge == cancel_edge - 2,
          $sformatf("SWAP_COUNT read returns the old count from frame offset %0d, expected %0d",
                    read_edge, cancel_edge - 2));
  endtask

  task automatic run_swap();
    int     latency;
    longint at;
    start_bench();

    group_begin("swap latency per path");
    measure_latency(latency);
    make_set(1);
    set_offset = '{0, 0, 0, 0};
    load_shadow();
    swap_now(0);
    wait_smp(20);
    for (int p = 0; p < 4; p++) begin
      impulse(p, 64, at);
      check_impulse_response(p, at, "swap");
    end
    group_end();

    group_begin("swap boundary");
    rnd_data      = 1'b1;
    clip_permille = 20;
    for (int k = 0; k < 10; k++) begin
      make_set(1 + k % 2);
      load_shadow();
      swap_now(rand_range(0, 20));
      wait_smp(rand_range(3, 12));
      inject_frame = 1'b1;
      wait_smp(30);
    end
    group_end();

    // Active and shadow sets are equal from here on, so the swaps of the
    // sweeps leave cor_data as it is and the reference does not follow them.
    group_begin("swap count at the swap cycle");
    swap_cycle_sweeps();
    group_end();
  endtask

  // ---- averager -------------------------------------------------------------

  int avg_entries [12] = '{0, 1, 2, 3, 100, 255, 256, 384, 508, 509, 510, 511};

  task automatic run_avg();
    int        delay = 37;
    bit [31:0] data;
    longint    whole_averager;
    longint    whole_estimator;
    longint    whole_from;
    start_bench();
    group_begin("averager K=0");
    rnd_data      = 1'b1;
    clip_permille = 20;
    inject_mark   = 1'b1;
    wait_smp(20);
    add_access(OP_WRITE, REG_AVG_CFG, 32'(delay) << 16, '0);
    add_access(OP_WRITE, REG_CTRL, CTRL_LOOP, '0);
    run_script("averager start");
    poll_state(ACCUMULATE);
    write_reg(REG_CTRL, 32'h0);
    check_gates("ACCUMULATE before the marker", 1'b1, 1'b0, 60);

    // One count from ACCUMULATE into WAIT: the averager's gate stays open up
    // to the last DRAIN cycle, m+D+520, and the estimator's for PASS_CYCLES.
    gates_mark();
    whole_averager  = averager_from;
    whole_estimator = estimator_from;
    whole_from      = gates_from;
    avg_clear();
    accumulate_windows(1, delay, 2);
    poll_state(PASS);
    check_gates("PASS", 1'b0, 1'b1, 600);
    poll_state(WAIT);
    avg_track = 1'b0;
    read_reg(REG_PASS_CYCLES, data);
    averager_from  = whole_averager;
    estimator_from = whole_estimator;
    gates_from     = whole_from;
    gates_expect("ACCUMULATE to WAIT", last_marker + delay + 521 - whole_from, longint'(data));
    check_gates("WAIT", 1'b0, 1'b0, 40);
    add_access(OP_READ, REG_STATUS, WAIT | STATUS_PENDING | (32'd2 << 16), STATUS_STATE | STATUS_PENDING | STATUS_MISSED);
    add_access(OP_WRITE, REG_CTRL, CTRL_CANCEL, '0);
    add_access(OP_READ, REG_STATUS, IDLE, STATUS_STATE | STATUS_PENDING);
    run_script("averager cancel");
    check_gates("IDLE after a cancel", 1'b0, 1'b0, 20);
    read_pass_cycles();
    inject_frame = 1'b1;
    wait_smp(2);
    queue_swap_count();
    for (int p = 0; p < 4; p++)
      foreach (avg_entries[e])
        add_access(OP_READ, average_addr(p, avg_entries[e]), 32'(avg_sum[p][avg_entries[e]]), '1);
    add_access(OP_READ, REG_ERROR, 32'h0, '1);
    run_script("averager entries");
    group_end();
  endtask

  // ---- cancel ---------------------------------------------------------------

  task automatic run_cancel();
    bit [31:0] shadow_was [12];
    bit [31:0] data;
    start_bench();
    rnd_data      = 1'b1;
    clip_permille = 10;

    group_begin("cancel swap pending in IDLE");
    make_set(1);
    load_shadow();
    add_access(OP_WRITE, REG_CTRL, CTRL_SWAP, '0);
    add_access(OP_READ, REG_STATUS, IDLE | STATUS_PENDING, STATUS_STATE | STATUS_PENDING);
    run_script("control swap");
    model_pending = 1'b1;
    add_access(OP_WRITE, shadow_addr(2, H), 32'h1, '0);
    add_access(OP_READ, REG_ERROR, ERROR_SHADOW, '1);
    add_access(OP_READ, shadow_addr(2, H), sign_extend32(set_tap[2][H], 10), '1);
    add_access(OP_WRITE, shadow_offset_addr(1), 32'h5, '0);
    add_access(OP_READ, shadow_offset_addr(1), sign_extend32(set_offset[1], 14), '1);
    add_access(OP_WRITE, offset_addr(3), 32'h9, '0);
    add_access(OP_READ, offset_addr(3), 32'h0, '1);
    add_access(OP_WRITE, skew_addr(0), 32'h9, '0);
    add_access(OP_READ, skew_addr(0), 32'h0, '1);
    add_access(OP_READ, REG_ERROR, ERROR_SHADOW, '1);
    add_access(OP_WRITE, REG_ERROR, ERROR_SHADOW, '0);
    add_access(OP_READ, REG_ERROR, 32'h0, '1);
    add_access(OP_WRITE, REG_CTRL, CTRL_LOOP, '0);
    run_script("writes with a swap pending");
    for (int k = 0; k < 4; k++) begin
      wait_smp(40);
      inject_mark = 1'b1;
      wait_smp(1);
      add_access(OP_READ, REG_STATUS, IDLE | STATUS_PENDING, STATUS_STATE | STATUS_PENDING | STATUS_MISSED);
      run_script("LOOP with a swap pending");
    end
    inject_frame = 1'b1;
    wait_smp(1);
    poll_state(ACCUMULATE);
    add_access(OP_READ, REG_STATUS, ACCUMULATE, STATUS_STATE | STATUS_PENDING | STATUS_MISSED);
    queue_swap_count();
    run_script("after the swap");
    group_end();

    group_begin("cancel refusals in ACCUMULATE");
    add_access(OP_WRITE, REG_CTRL, CTRL_LOOP | CTRL_SWAP, '0);
    add_access(OP_READ, REG_ERROR, ERROR_SWAP, '1);
    add_access(OP_READ, REG_STATUS, ACCUMULATE, STATUS_STATE | STATUS_PENDING);
    add_access(OP_WRITE, shadow_addr(0, 0), 32'h3, '0);
    add_access(OP_READ, REG_ERROR, ERROR_SWAP | ERROR_SHADOW, '1);
    add_access(OP_WRITE, gain_addr(1), 32'h1234, '0);
    add_access(OP_READ, gain_addr(1), 32'h4000, '1);
    add_access(OP_WRITE, REG_CTRL, CTRL_LOOP | CTRL_CANCEL, '0);
    add_access(OP_READ, REG_STATUS, ACCUMULATE, STATUS_STATE | STATUS_PENDING);
    add_access(OP_READ, REG_CTRL, CTRL_LOOP, '1);
    run_script("refused swap");
    for (int k = 0; k < 3; k++) begin
      wait_smp(17);
      inject_frame = 1'b1;
      wait_smp(1);
    end
    add_access(OP_WRITE, REG_ERROR, 32'h7, '0);
    add_access(OP_READ, REG_ERROR, 32'h0, '1);
    add_access(OP_WRITE, REG_CTRL, 32'h0, '0);
    for (int p = 0; p < 4; p++) begin
      add_access(OP_READ, offset_addr(p), 32'h0, '1);
      add_access(OP_READ, gain_addr(p), 32'h4000, '1);
      add_access(OP_READ, skew_addr(p), 32'h0, '1);
    end
    queue_swap_count();
    run_script("committed state before the pass");
    wait_smp(30);
    inject_mark = 1'b1;
    wait_smp(1);
    group_end();

    group_begin("cancel in WAIT");
    poll_state(WAIT);
    add_access(OP_READ, REG_STATUS, WAIT | STATUS_PENDING, STATUS_STATE | STATUS_PENDING);
    run_script("estimator swap pending");
    for (int p = 0; p < 4; p++) begin
      read_reg(shadow_addr(p, 1), shadow_was[p]);
      read_reg(shadow_offset_addr(p), shadow_was[4 + p]);
    end
    add_access(OP_WRITE, shadow_addr(3, 1), ~shadow_was[3] & 32'h3FF, '0);
    add_access(OP_WRITE, shadow_offset_addr(2), ~shadow_was[6] & 32'h3FFF, '0);
    add_access(OP_WRITE, REG_CTRL, CTRL_SWAP, '0);
    add_access(OP_READ, REG_ERROR, ERROR_SHADOW | ERROR_SWAP, '1);
    add_access(OP_READ, shadow_addr(3, 1), shadow_was[3], '1);
    add_access(OP_READ, shadow_offset_addr(2), shadow_was[6], '1);
    add_access(OP_WRITE, REG_ERROR, 32'h7, '0);
    add_access(OP_WRITE, REG_CTRL, CTRL_CANCEL, '0);
    add_access(OP_READ, REG_STATUS, IDLE, STATUS_STATE | STATUS_PENDING);
    for (int p = 0; p < 4; p++) begin
      add_access(OP_READ, offset_addr(p), 32'h0, '1);
      add_access(OP_READ, gain_addr(p), 32'h4000, '1);
      add_access(OP_READ, skew_addr(p), 32'h0, '1);
    end
    run_script("cancel");
    inject_frame = 1'b1;
    wait_smp(40);
    add_access(OP_READ, REG_STATUS, IDLE, STATUS_STATE | STATUS_PENDING);
    add_access(OP_READ, REG_PASS_COUNT, 32'h1, '1);
    queue_swap_count();
    run_script("frame after cancel");
    group_end();

    group_begin("cancel control write ordering");
    make_set(1);
    load_shadow();
    add_access(OP_WRITE, REG_CTRL, CTRL_LOOP | CTRL_SWAP, '0);
    add_access(OP_READ, REG_STATUS, IDLE | STATUS_PENDING, STATUS_STATE | STATUS_PENDING);
    add_access(OP_WAIT, 16'h0, 32'd50, '0);
    add_access(OP_READ, REG_STATUS, IDLE | STATUS_PENDING, STATUS_STATE | STATUS_PENDING);
    run_script("LOOP and SWAP together");
    model_pending = 1'b1;
    inject_frame  = 1'b1;
    wait_smp(1);
    poll_state(ACCUMULATE);
    add_access(OP_READ, REG_ERROR, 32'h0, '1);
    queue_swap_count();
    run_script("swap then ACCUMULATE");
    wait_smp(30);
    group_end();
  endtask

  // ---- ctl ------------------------------------------------------------------

  bit [15:0] unmapped [32] = '{
    16'h0009, 16'h000F, 16'h001C, 16'h001F, 16'h0023, 16'h0038, 16'h003F, 16'h0046,
    16'h0047, 16'h005F, 16'h0064, 16'h007F, 16'h0081, 16'h0104, 16'h0401, 16'h0FFF,
    16'h1800, 16'h1FFF, 16'h2800, 16'h2FFF, 16'h3100, 16'h3FFF, 16'h4000, 16'h4004,
    16'h5001, 16'h8001, 16'h8004, 16'h9010, 16'hA000, 16'hB000, 16'hC040, 16'hFFFF};

  task automatic run_ctl();
    bit [31:0] data;
    bit [31:0] value;
    longint    start;
    int        reads;
    start_bench();
    rnd_data      = 1'b1;
    clip_permille = 10;

    group_begin("ctl reset values");
    check_reset_values("reset value");
    group_end();

    group_begin("ctl map and fields");
    for (int j = 0; j < 8; j++)
      add_access(OP_WRITE, shadow_addr(0, j), 32'h2AA, '0);
    for (int j = 0; j < 8; j++)
      add_access(OP_READ, shadow_addr(0, j), (j < TAPS) ? 32'hFFFF_FEAA : 32'h0, '1);
    for (int j = 0; j < 8; j++)
      for (int c = 0; c < 4; c++) begin
        add_access(OP_WRITE, poly_addr(j, c), 32'hFFFF_ABCD, '0);
        add_access(OP_READ, poly_addr(j, c), (j < TAPS && c < 3) ? 32'h0000_ABCD : 32'h0, '1);
      end
    for (int p = 0; p < 4; p++) begin
      add_access(OP_WRITE, shadow_addr(p, 1), 32'h0000_0200, '0);
      add_access(OP_READ, shadow_addr(p, 1), 32'hFFFF_FE00, '1);
      add_access(OP_WRITE, shadow_addr(p, 1), 32'hFFFF_FDFF, '0);
      add_access(OP_READ, shadow_addr(p, 1), 32'h0000_01FF, '1);
      add_access(OP_WRITE, shadow_offset_addr(p), 32'h0000_2000, '0);
      add_access(OP_READ, shadow_offset_addr(p), 32'hFFFF_E000, '1);
      add_access(OP_WRITE, shadow_offset_addr(p), 32'hFFFF_1FFF, '0);
      add_access(OP_READ, shadow_offset_addr(p), 32'h0000_1FFF, '1);
      add_access(OP_WRITE, offset_addr(p), 32'h0000_3FFF, '0);
      add_access(OP_READ, offset_addr(p), 32'hFFFF_FFFF, '1);
      add_access(OP_WRITE, offset_addr(p), 32'hFFFF_1FFF, '0);
      add_access(OP_READ, offset_addr(p), 32'h0000_1FFF, '1);
      add_access(OP_WRITE, gain_addr(p), 32'hFFFF_8001, '0);
      add_access(OP_READ, gain_addr(p), 32'h0000_8001, '1);
      add_access(OP_WRITE, skew_addr(p), 32'h0000_8000, '0);
      add_access(OP_READ, skew_addr(p), 32'hFFFF_8000, '1);
      add_access(OP_WRITE, skew_addr(p), 32'hFFFF_7FFF, '0);
      add_access(OP_READ, skew_addr(p), 32'h0000_7FFF, '1);
      add_access(OP_WRITE, template_addr(p, 3 + 100 * p), 32'hDEAD_BEEF, '0);
      add_access(OP_READ, template_addr(p, 3 + 100 * p), 32'hDEAD_BEEF, '1);
      add_access(OP_WRITE, template_addr(p, 511 - p), 32'h1234_5678 + 32'(p), '0);
      add_access(OP_READ, template_addr(p, 511 - p), 32'h1234_5678 + 32'(p), '1);
    end
    add_access(OP_WRITE, REG_AVG_CFG, 32'hFFFF_FFFF, '0);
    add_access(OP_READ, REG_AVG_CFG, 32'hFFFF_0008, '1);
    add_access(OP_WRITE, REG_AVG_CFG, 32'h0000_0009, '0);
    add_access(OP_READ, REG_AVG_CFG, 32'h0000_0008, '1);
    add_access(OP_WRITE, REG_AVG_CFG, 32'h0000_000C, '0);
    add_access(OP_READ, REG_AVG_CFG, 32'h0000_0008, '1);
    add_access(OP_WRITE, REG_AVG_CFG, 32'h1234_FFF5, '0);
    add_access(OP_READ, REG_AVG_CFG, 32'h1234_0005, '1);
    add_access(OP_WRITE, REG_AVG_CFG, 32'h0000_0008, '0);
    add_access(OP_READ, REG_AVG_CFG, 32'h0000_0008, '1);
    add_access(OP_WRITE, REG_STEP, 32'hFFEF_EFEF, '0);
    add_access(OP_READ, REG_STEP, 32'h002F_2F2F, '1);
    add_access(OP_WRITE, REG_STEP, 32'h0015_2A07, '0);
    add_access(OP_READ, REG_STEP, 32'h0015_2A07, '1);
    add_access(OP_WRITE, REG_CTRL, 32'h0, '0);
    add_access(OP_READ, REG_CTRL, 32'h0, '1);
    run_script("register fields");

    // Back to reset values
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < TAPS; j++)
        add_access(OP_WRITE, shadow_addr(p, j), (j == H) ? 32'd256 : 32'd0, '0);
      add_access(OP_WRITE, shadow_offset_addr(p), 32'h0, '0);
      add_access(OP_WRITE, offset_addr(p), 32'h0, '0);
      add_access(OP_WRITE, gain_addr(p), 32'h4000, '0);
      add_access(OP_WRITE, skew_addr(p), 32'h0, '0);
    end
    for (int j = 0; j < TAPS; j++)
      for (int c = 0; c < 3; c++)
        add_access(OP_WRITE, poly_addr(j, c), (j == H && c == 0) ? 32'h4000 : 32'h0, '0);
    add_access(OP_WRITE, REG_AVG_CFG, 32'h0, '0);
    add_access(OP_WRITE, REG_STEP, 32'h0, '0);
    run_script("restore");
    check_reset_values("restored value");
    group_end();

    group_begin("ctl unmapped addresses");
    add_access(OP_WRITE, REG_AVG_CFG, 32'h0011_0002, '0);
    add_access(OP_WRITE, REG_STEP, 32'h0001_0203, '0);
    add_access(OP_WRITE, offset_addr(1), 32'h0123, '0);
    add_access(OP_WRITE, gain_addr(2), 32'h1234, '0);
    add_access(OP_WRITE, skew_addr(3), 32'h0345, '0);
    add_access(OP_WRITE, poly_addr(1, 2), 32'h0567, '0);
    add_access(OP_WRITE, shadow_addr(2, 1), 32'h0055, '0);
    add_access(OP_WRITE, shadow_offset_addr(3), 32'h0077, '0);
    add_access(OP_WRITE, template_addr(1, 7), 32'hCAFE_F00D, '0);
    foreach (unmapped[k])
      add_access(OP_WRITE, unmapped[k], 32'hFFFF_FFFF, '0);
    foreach (unmapped[k])
      add_access(OP_READ, unmapped[k], 32'h0, '1);
    add_access(OP_READ, REG_AVG_CFG, 32'h0011_0002, '1);
    add_access(OP_READ, REG_STEP, 32'h0001_0203, '1);
    add_access(OP_READ, offset_addr(1), 32'h0123, '1);
    add_access(OP_READ, gain_addr(2), 32'h1234, '1);
    add_access(OP_READ, skew_addr(3), 32'h0345, '1);
    add_access(OP_READ, poly_addr(1, 2), 32'h0567, '1);
    add_access(OP_READ, shadow_addr(2, 1), 32'h0055, '1);
    add_access(OP_READ, shadow_offset_addr(3), 32'h0077, '1);
    add_access(OP_READ, template_addr(1, 7), 32'hCAFE_F00D, '1);
    add_access(OP_READ, REG_CTRL, 32'h0, '1);
    add_access(OP_READ, REG_STATUS, STATUS_VALID, '1);
    add_access(OP_READ, REG_ERROR, 32'h0, '1);
    run_script("unmapped address");
    group_end();

    group_begin("ctl read-only registers");
    add_access(OP_WRITE, REG_ID, 32'h0, '0);
    add_access(OP_WRITE, REG_STATUS, 32'hFFFF_FFFF, '0);
    add_access(OP_WRITE, REG_PASS_COUNT, 32'hFFFF_FFFF, '0);
    add_access(OP_WRITE, REG_PASS_CYCLES, 32'hFFFF_FFFF, '0);
    add_access(OP_WRITE, REG_SWAP_COUNT, 32'hFFFF_FFFF, '0);
    add_access(OP_READ, REG_ID, ID_VALUE, '1);
    add_access(OP_READ, REG_SWAP_COUNT, 32'h0, '1);
    add_access(OP_READ, REG_STATUS, STATUS_VALID, '1);
    add_access(OP_READ, REG_PASS_COUNT, 32'h0, '1);
    add_access(OP_READ, REG_PASS_CYCLES, 32'h0, '1);
    add_access(OP_READ, REG_CTRL, 32'h0, '1);
    run_script("read-only register");
    for (int k = 0; k < 6; k++) begin
      bit [15:0] addr;
      case (k)
        0: addr       = average_addr(0, 0);
        1: addr       = average_addr(2, 300);
        2: addr       = average_addr(3, 511);
        3: addr       = history_addr(0);
        4: addr       = history_addr(77);
        default: addr = history_addr(255);
      endcase
      read_reg(addr, data);
      add_access(OP_WRITE, addr, ~data, '0);
      add_access(OP_READ, addr, data, '1);
      run_script("read-only memory");
    end
    add_access(OP_READ, REG_ERROR, 32'h0, '1);
    run_script("read-only error flags");
    group_end();

    group_begin("ctl back-to-back accesses");
    for (int k = 0; k < 16; k++) begin
      value = 32'h0100_0000 * 32'(k + 1) + 32'(k % 9);
      add_access(OP_WRITE, REG_AVG_CFG, value, '0);
      add_access(OP_READ, REG_STEP, (k == 0) ? 32'h0001_0203 : 32'h0000_0100 * 32'(k - 1) + 32'(k), '1);
      add_access(OP_WRITE, REG_STEP, 32'h0000_0100 * 32'(k) + 32'(k + 1), '0);
      add_access(OP_READ, REG_AVG_CFG, value & 32'hFFFF_000F, '1);
      add_access(OP_READ, REG_ID, ID_VALUE, '1);
      add_access(OP_WRITE, shadow_offset_addr(k % 4), 32'(k * 97), '0);
      add_access(OP_READ, shadow_offset_addr(k % 4), 32'(k * 97), '1);
      add_access(OP_READ, gain_addr(k % 4), (k % 4 == 2) ? 32'h1234 : 32'h4000, '1);
    end
    run_script("back-to-back");
    group_end();

    group_begin("ctl swap pending without a frame");
    make_set(0);
    load_shadow();
    add_access(OP_WRITE, REG_AVG_CFG, 32'h0, '0);
    add_access(OP_WRITE, REG_STEP, 32'h0, '0);
    add_access(OP_WRITE, REG_CTRL, CTRL_SWAP, '0);
    add_access(OP_READ, REG_CTRL, 32'h0, '1);
    add_access(OP_READ, REG_STATUS, IDLE | STATUS_PENDING, STATUS_STATE | STATUS_PENDING);
    add_access(OP_WRITE, shadow_addr(1, H), 32'h77, '0);
    add_access(OP_READ, REG_ERROR, ERROR_SHADOW, '1);
    add_access(OP_READ, shadow_addr(1, H), 32'd256, '1);
    add_access(OP_READ, REG_STATUS, IDLE | STATUS_PENDING, STATUS_STATE | STATUS_PENDING);
    add_access(OP_WRITE, REG_CTRL, CTRL_SWAP, '0);
    add_access(OP_READ, REG_STATUS, IDLE | STATUS_PENDING, STATUS_STATE | STATUS_PENDING);
    add_access(OP_WRITE, REG_CTRL, CTRL_CANCEL, '0);
    add_access(OP_READ, REG_CTRL, 32'h0, '1);
    add_access(OP_READ, REG_STATUS, IDLE, STATUS_STATE | STATUS_PENDING);
    add_access(OP_WRITE, REG_ERROR, ERROR_SHADOW, '0);
    add_access(OP_READ, REG_ERROR, 32'h0, '1);
    add_access(OP_WRITE, REG_CTRL, CTRL_CANCEL, '0);
    add_access(OP_READ, REG_STATUS, IDLE, STATUS_STATE | STATUS_PENDING);
    run_script("swap pending without a frame");
    inject_frame = 1'b1;
    wait_smp(2);
    queue_swap_count();
    run_script("frame after the cancel");
    group_end();

    group_begin("ctl outcomes outside IDLE");
    add_access(OP_WRITE, offset_addr(2), 32'h0, '0);
    add_access(OP_WRITE, gain_addr(2), 32'h4000, '0);
    add_access(OP_WRITE, REG_CTRL, CTRL_LOOP, '0);
    run_script("loop on");
    poll_state(ACCUMULATE);
    add_access(OP_READ, REG_CTRL, CTRL_LOOP, '1);
    add_access(OP_READ, average_addr(0, 0), 32'h0, '1);
    add_access(OP_READ, average_addr(3, 511), 32'h0, '1);
    add_access(OP_READ, REG_ERROR, ERROR_AVERAGER, '1);
    add_access(OP_WRITE, REG_CTRL, CTRL_LOOP | CTRL_SWAP, '0);
    add_access(OP_READ, REG_ERROR, ERROR_AVERAGER | ERROR_SWAP, '1);
    add_access(OP_READ, REG_STATUS, ACCUMULATE, STATUS_STATE | STATUS_PENDING);
    add_access(OP_WRITE, shadow_addr(0, 0), 32'h12, '0);
    add_access(OP_WRITE, shadow_offset_addr(0), 32'h12, '0);
    add_access(OP_WRITE, skew_addr(1), 32'h12, '0);
    add_access(OP_READ, REG_ERROR, 32'h7, '1);
    add_access(OP_READ, shadow_addr(0, 0), 32'h0, '1);
    add_access(OP_READ, shadow_offset_addr(0), 32'h0, '1);
    add_access(OP_READ, skew_addr(1), 32'h0, '1);
    add_access(OP_WRITE, poly_addr(0, 1), 32'h0001, '0);
    add_access(OP_READ, poly_addr(0, 1), 32'h0001, '1);
    add_access(OP_WRITE, poly_addr(0, 1), 32'h0, '0);
    add_access(OP_WRITE, REG_STEP, 32'h0000_0003, '0);
    add_access(OP_READ, REG_STEP, 32'h0000_0003, '1);
    add_access(OP_WRITE, REG_STEP, 32'h0, '0);
    add_access(OP_WRITE, REG_ERROR, 32'h0, '0);
    add_access(OP_READ, REG_ERROR, 32'h7, '1);
    add_access(OP_WRITE, REG_ERROR, ERROR_SWAP, '0);
    add_access(OP_READ, REG_ERROR, ERROR_SHADOW | ERROR_AVERAGER, '1);
    add_access(OP_WRITE, REG_ERROR, 32'hFFFF_FFF8, '0);
    add_access(OP_READ, REG_ERROR, ERROR_SHADOW | ERROR_AVERAGER, '1);
    add_access(OP_WRITE, REG_ERROR, ERROR_SHADOW | ERROR_AVERAGER, '0);
    add_access(OP_READ, REG_ERROR, 32'h0, '1);
    add_access(OP_WRITE, REG_CTRL, CTRL_LOOP | CTRL_CANCEL, '0);
    add_access(OP_READ, REG_STATUS, ACCUMULATE, STATUS_STATE | STATUS_PENDING);
    add_access(OP_WRITE, REG_CTRL, 32'h0, '0);
    add_access(OP_READ, REG_STATUS, ACCUMULATE, STATUS_STATE | STATUS_PENDING);
    run_script("accesses in ACCUMULATE");
    group_end();

    // Four passes, one held access kind in each
    for (int pass = 1; pass <= 4; pass++) begin
      group_begin($sformatf("ctl held access, pass %0d", pass));
      if (pass > 1) begin
        write_reg(REG_CTRL, CTRL_LOOP);
        poll_state(ACCUMULATE);
        write_reg(REG_CTRL, 32'h0);
      end
      wait_smp(60);
      inject_mark = 1'b1;
      wait_smp(1);
      poll_state(PASS);
      case (pass)
        1: begin
          access(1'b1, template_addr(0, 10), 32'h5A5A_0001, bound_for(1'b1, template_addr(0, 10)));
          add_access(OP_READ, REG_STATUS, WAIT, STATUS_STATE);
          run_script("template write held until the pass ends");
        end
        2: begin
          access(1'b0, template_addr(0, 10), 32'h0, bound_for(1'b0, template_addr(0, 10)));
          check(master_rdata == 32'h5A5A_0001, $sformatf("held template read gave 0x%08h", master_rdata));
          add_access(OP_READ, REG_STATUS, WAIT, STATUS_STATE);
          run_script("template read held until the pass ends");
        end
        3: begin
          access(1'b1, poly_addr(H, 1), 32'h0123, bound_for(1'b1, poly_addr(H, 1)));
          add_access(OP_READ, REG_STATUS, WAIT, STATUS_STATE);
          add_access(OP_READ, poly_addr(H, 1), 32'h0123, '1);
          add_access(OP_WRITE, poly_addr(H, 1), 32'h0, '0);
          run_script("polynomial write held until the pass ends");
        end
        default: begin
          // The log is written in the last cycles of the pass, so read its first word until it appears
          start = cycle;
          reads = 0;
          do begin
            access(1'b0, history_addr(16 * pass), 32'h0, bound_for(1'b0, history_addr(16 * pass)));
            reads++;
          end while (master_rdata != 32'(pass) && cycle - start < PASS_LIMIT + 200);
          check(master_rdata == 32'(pass), $sformatf("history word %0d read 0x%08h after %0d reads", 16 * pass, master_rdata, reads));
          add_access(OP_POLL, REG_STATUS, WAIT, STATUS_STATE);
          add_access(OP_READ, average_addr(1, 5), 32'h0, '1);
          add_access(OP_READ, REG_ERROR, ERROR_AVERAGER, '1);
          add_access(OP_WRITE, REG_ERROR, ERROR_AVERAGER, '0);
          run_script("history reads around the log");
        end
      endcase
      read_pass_cycles();
      add_access(OP_READ, REG_PASS_COUNT, 32'(pass), '1);
      add_access(OP_READ, REG_STATUS, WAIT | STATUS_PENDING, STATUS_STATE | STATUS_PENDING);
      add_access(OP_READ, history_addr(16 * pass), 32'(pass), '1);
      add_access(OP_READ, history_addr(16 * pass + 13), 32'h0, '1);
      add_access(OP_READ, history_addr(16 * pass + 14), 32'h0, '1);
      add_access(OP_READ, history_addr(16 * pass + 15), 32'h0, '1);
      add_access(OP_READ, REG_ERROR, 32'h0, '1);
      add_access(OP_WRITE, REG_CTRL, CTRL_CANCEL, '0);
      add_access(OP_READ, REG_STATUS, IDLE, STATUS_STATE | STATUS_PENDING);
      queue_swap_count();
      run_script("pass end");
      group_end();
    end

    // The hold registers load at the launch alone, so a held write executes
    // with the launched address and data even if the master breaks the hold
    // rule while it waits.
    group_begin("ctl inputs changed before the acknowledge");
    write_reg(template_addr(0, 20), 32'h1111_0020);
    write_reg(template_addr(0, 21), 32'h2222_0021);
    write_reg(REG_CTRL, CTRL_LOOP);
    poll_state(ACCUMULATE);
    write_reg(REG_CTRL, 32'h0);
    wait_smp(60);
    inject_mark = 1'b1;
    wait_smp(1);
    poll_state(PASS);
    master_swerve    = 3;
    master_hold_addr = template_addr(0, 21);
    master_hold_data = 32'h6666_0021;
    access(1'b1, template_addr(0, 20), 32'h5555_0020, bound_for(1'b1, template_addr(0, 20)));
    add_access(OP_READ, REG_STATUS, WAIT, STATUS_STATE);
    add_access(OP_READ, template_addr(0, 20), 32'h5555_0020, '1);
    add_access(OP_READ, template_addr(0, 21), 32'h2222_0021, '1);
    add_access(OP_WRITE, REG_CTRL, CTRL_CANCEL, '0);
    add_access(OP_READ, REG_STATUS, IDLE, STATUS_STATE | STATUS_PENDING);
    run_script("launched address and data");
    group_end();
  endtask

  // ---- estimator ------------------------------------------------------------

  int dc_first [4] = '{5, -7, 100, -300};
  int dc_step  [4] = '{1, -1, 3, -2};
  int dc_clip  [4] = '{500, -500, 2, 0};

  function automatic bit [47:0] dc_pack(int add);
    bit [47:0] data;
    for (int p = 0; p < 4; p++)
      data[12 * p +: 12] = 12'(dc_first[p] + add * dc_step[p]);
    return data;
  endfunction

  function automatic void queue_history(int pass, int offset_of [4], longint sum_of [4], bit [31:0] settings);
    int base = 16 * (pass % 16);
    add_access(OP_READ, history_addr(base), 32'(pass), '1);
    for (int p = 0; p < 4; p++) begin
      add_access(OP_READ, history_addr(base + 1 + p), {16'h4000, 16'(offset_of[p])}, '1);
      add_access(OP_READ, history_addr(base + 5 + p), 32'h0, '1);
      add_access(OP_READ, history_addr(base + 9 + p), 32'(sum_of[p]), '1);
    end
    add_access(OP_READ, history_addr(base + 13), settings, '1);
    add_access(OP_READ, history_addr(base + 14), 32'h0, '1);
    add_access(OP_READ, history_addr(base + 15), 32'h0, '1);
  endfunction

  task automatic run_estimator();
    int        offset_of [4];
    int        committed [4];
    longint    sum_of    [4];
    int        delay = 5;
    bit [31:0] data;
    longint    pass_length;
    longint    complete;
    start_bench();

    group_begin("estimator first pass");
    for (int i = 0; i < 2048; i++)
      add_access(OP_WRITE, 16'h1000 + 16'(i), 32'h0, '0);
    add_access(OP_WRITE, REG_STEP, 32'd9, '0);
    add_access(OP_WRITE, REG_AVG_CFG, (32'(delay) << 16) | 32'd1, '0);
    run_script("template load");
    dc_data = dc_pack(0);
    dc_en   = 1'b1;
    wait_smp(20);
    inject_mark = 1'b1;
    wait_smp(5);
    write_reg(REG_CTRL, CTRL_LOOP);
    poll_state(ACCUMULATE);
    wait_smp(60);
    avg_clear();
    accumulate_windows(2, delay, 1);
    poll_state(WAIT);
    avg_track = 1'b0;
    for (int p = 0; p < 4; p++) begin
      offset_of[p] = 4 * dc_first[p];
      sum_of[p]    = 2048 * longint'(dc_first[p]);
    end
    add_access(OP_READ, REG_STATUS, WAIT | STATUS_PENDING | (32'd1 << 16), STATUS_STATE | STATUS_PENDING | STATUS_MISSED);
    add_access(OP_READ, REG_PASS_COUNT, 32'd1, '1);
    for (int p = 0; p < 4; p++) begin
      add_access(OP_READ, shadow_offset_addr(p), sign_extend32(offset_of[p], 14), '1);
      for (int j = 0; j < TAPS; j++)
        add_access(OP_READ, shadow_addr(p, j), (j == H) ? 32'd256 : 32'd0, '1);
      add_access(OP_READ, offset_addr(p), 32'h0, '1);
    end
    queue_history(1, offset_of, sum_of, 32'h0000_0901);
    add_access(OP_READ, average_addr(0, 511), 32'h0, '1);
    add_access(OP_READ, REG_ERROR, ERROR_AVERAGER, '1);
    add_access(OP_WRITE, REG_ERROR, ERROR_AVERAGER, '0);
    queue_swap_count();
    run_script("first pass");
    read_pass_cycles();
    group_end();

    group_begin("estimator swap and second pass");
    make_set(0);
    for (int p = 0; p < 4; p++)
      set_offset[p] = offset_of[p];
    model_stage();
    model_pending = 1'b1;
    wait_smp(10);
    inject_frame = 1'b1;
    wait_smp(1);
    poll_state(ACCUMULATE);
    for (int p = 0; p < 4; p++)
      add_access(OP_READ, offset_addr(p), sign_extend32(offset_of[p], 14), '1);
    add_access(OP_READ, REG_STATUS, ACCUMULATE, STATUS_STATE | STATUS_PENDING);
    add_access(OP_WRITE, REG_CTRL, 32'h0, '0);
    queue_swap_count();
    run_script("after the estimator swap");
    dc_data = dc_pack(1);
    wait_smp(60);
    avg_clear();
    accumulate_windows(2, delay, 0);
    poll_state(WAIT);
    avg_track = 1'b0;
    for (int p = 0; p < 4; p++) begin
      offset_of[p] = 4 * (dc_first[p] + dc_step[p]);
      sum_of[p]    = 2048 * longint'(dc_step[p]);
    end
    add_access(OP_READ, REG_PASS_COUNT, 32'd2, '1);
    for (int p = 0; p < 4; p++)
      add_access(OP_READ, shadow_offset_addr(p), sign_extend32(offset_of[p], 14), '1);
    queue_history(2, offset_of, sum_of, 32'h0000_0901);
    add_access(OP_WRITE, REG_CTRL, CTRL_CANCEL, '0);
    add_access(OP_READ, REG_STATUS, IDLE | (32'd1 << 16), STATUS_STATE | STATUS_PENDING | STATUS_MISSED);
    for (int p = 0; p < 4; p++) begin
      add_access(OP_READ, offset_addr(p), sign_extend32(4 * dc_first[p], 14), '1);
      foreach (avg_entries[e])
        add_access(OP_READ, average_addr(p, avg_entries[e]), 32'(avg_sum[p][avg_entries[e]]), '1);
    end
    add_access(OP_READ, REG_ERROR, 32'h0, '1);
    run_script("second pass");
    read_pass_cycles();
    inject_frame = 1'b1;
    wait_smp(30);
    check_swap_count("frame after the cancelled pass");
    group_end();

    // Residuals large enough to clip the new offset at both ends of its range.
    // The committed offsets of paths 0 and 1 start at the far limit, so the
    // result lands exactly on the near one only if S0 clips to 15 bits.
    group_begin("estimator offset saturation");
    committed = '{-8192, 8191, 4 * dc_first[2], 4 * dc_first[3]};
    add_access(OP_WRITE, REG_STEP, 32'h0, '0);
    add_access(OP_WRITE, REG_AVG_CFG, 32'(delay) << 16, '0);
    for (int p = 0; p < 4; p++)
      add_access(OP_WRITE, offset_addr(p), 32'(committed[p]) & 32'h3FFF, '0);
    for (int p = 0; p < 4; p++)
      add_access(OP_READ, offset_addr(p), sign_extend32(committed[p], 14), '1);
    run_script("shift 0");
    for (int p = 0; p < 4; p++)
      dc_data[12 * p +: 12] = 12'(dc_first[p] + dc_clip[p]);
    add_access(OP_WRITE, REG_CTRL, CTRL_LOOP, '0);
    run_script("third loop");
    poll_state(ACCUMULATE);
    write_reg(REG_CTRL, 32'h0);
    wait_smp(60);
    avg_clear();
    accumulate_windows(1, delay, 0);
    poll_state(WAIT);
    avg_track = 1'b0;
    for (int p = 0; p < 4; p++) begin
      sum_of[p] = 0;
      for (int i = 0; i < 512; i++)
        sum_of[p] = sum_of[p] + avg_sum[p][i];
      offset_of[p] = int'(saturate(committed[p] + sum_of[p], 14));
    end
    check(offset_of[0] == 8191 && offset_of[1] == -8192, "third pass does not reach both offset limits");
    for (int p = 0; p < 4; p++)
      add_access(OP_READ, shadow_offset_addr(p), sign_extend32(offset_of[p], 14), '1);
    queue_history(3, offset_of, sum_of, 32'h0);
    add_access(OP_WRITE, REG_CTRL, CTRL_CANCEL, '0);
    add_access(OP_READ, REG_STATUS, IDLE, STATUS_STATE | STATUS_PENDING);
    for (int p = 0; p < 4; p++)
      add_access(OP_READ, offset_addr(p), sign_extend32(committed[p], 14), '1);
    queue_swap_count();
    run_script("third pass");
    group_end();

    // CTRL.SWAP is refused outside IDLE, and WAIT goes straight to ACCUMULATE
    // at the swap, so a swap request written around the record start is
    // refused whatever cycle it executes in. The frame is stepped over the
    // execution of the write, one pass for each step. Zero samples after the
    // active offsets give zero residuals, so every pass reproduces the
    // active set and the swaps leave the outputs as they are.
    group_begin("estimator swap request at the estimator's swap");
    for (int p = 0; p < 4; p++)
      add_access(OP_WRITE, offset_addr(p), sign_extend32(4 * dc_first[p], 14), '0);
    add_access(OP_WRITE, REG_STEP, 32'd9, '0);
    add_access(OP_WRITE, REG_CTRL, CTRL_LOOP, '0);
    run_script("loop for the swap steps");
    dc_data = dc_pack(0);
    poll_state(ACCUMULATE);
    for (int step = 0; step < 14; step++) begin
      wait_smp(60);
      inject_mark = 1'b1;
      wait_smp(1);
      poll_state(WAIT);
      add_access(OP_WRITE, REG_ERROR, 32'h7, '0);
      add_access(OP_READ, REG_STATUS, WAIT | STATUS_PENDING, STATUS_STATE | STATUS_PENDING);
      run_script("estimator swap pending");
      access_start(1'b1, REG_CTRL, CTRL_LOOP | CTRL_SWAP, ACK_EDGES);
      wait (ctl_req === 1'b1);
      wait_smp(step);
      inject_frame = 1'b1;
      access_wait();
      wait_smp(4);
      model_swaps++;
      queue_swap_count();
      add_access(OP_READ, REG_ERROR, ERROR_SWAP, '1);
      add_access(OP_READ, REG_STATUS, ACCUMULATE, STATUS_STATE | STATUS_PENDING);
      add_access(OP_READ, REG_CTRL, CTRL_LOOP, '1);
      run_script($sformatf("swap request with the frame %0d cycles after ctl_req", step));
    end
    add_access(OP_WRITE, REG_CTRL, 32'h0, '0);
    add_access(OP_READ, REG_PASS_COUNT, 32'd17, '1);
    for (int p = 0; p < 4; p++)
      add_access(OP_READ, offset_addr(p), sign_extend32(4 * dc_first[p], 14), '1);
    run_script("after the swap steps");
    group_end();

    // PASS is entered in cycle m+D+521 and the shadow set is complete in the
    // first cycle of WAIT, w = m+D+521+PASS_CYCLES. A frame in w finds no swap
    // pending and the frame in w+1 performs it, so a DRAIN of other than three
    // cycles moves the swap off w+1, which the scoreboard sees in cor_data.
    group_begin("estimator swap timing after the pass");
    read_reg(REG_PASS_CYCLES, data);
    pass_length = longint'(data);
    make_set(0);
    for (int p = 0; p < 4; p++)
      set_offset[p] = 4 * (dc_first[p] + 2 * dc_step[p]);
    model_stage();
    dc_data = dc_pack(2);
    wait_smp(60);
    inject_mark = 1'b1;
    wait_smp(1);
    complete = inject_cycle + delay + 521 + pass_length;
    wait_until_cycle(complete - 1);
    inject_frame = 1'b1;
    wait_smp(1);
    model_pending = 1'b1;
    inject_frame  = 1'b1;
    wait_smp(20);
    add_access(OP_READ, REG_STATUS, IDLE, STATUS_STATE | STATUS_PENDING);
    add_access(OP_READ, REG_PASS_CYCLES, 32'(pass_length), '1);
    add_access(OP_READ, REG_PASS_COUNT, 32'd18, '1);
    for (int p = 0; p < 4; p++)
      add_access(OP_READ, offset_addr(p), sign_extend32(set_offset[p], 14), '1);
    queue_swap_count();
    run_script("swap at w+1");
    check(model_swaps == 16, $sformatf("estimator run performed %0d swaps, expected 16", model_swaps));
    group_end();
  endtask

  // ---- reset_smp ------------------------------------------------------------

  // cor_valid around the last sample-domain reset: 0 up to e10, 1 from e10 on
  function automatic void check_valid_edge(int first = 10);
    for (int e = 1; e <= 16; e++)
      check(rise_valid[e] == (e >= first),
            $sformatf("cor_valid after edge e%0d of the release is %b", e, rise_valid[e]));
  endfunction

  task automatic start_pass(int delay);
    add_access(OP_WRITE, REG_AVG_CFG, 32'(delay) << 16, '0);
    add_access(OP_WRITE, REG_CTRL, CTRL_LOOP, '0);
    run_script("loop on");
    poll_state(ACCUMULATE);
    wait_smp(60);
    inject_mark = 1'b1;
    wait_smp(1);
    poll_state(PASS);
  endtask

  task automatic run_reset_smp();
    bit [31:0] data;
    start_bench();
    rnd_data      = 1'b1;
    clip_permille = 20;
    mark_permille = 0;

    group_begin("reset_smp in-flight read");
    make_set(1);
    load_shadow();
    swap_now(2);
    write_reg(template_addr(2, 77), 32'hA5A5_0077);
    start_pass(0);
    access_start(1'b0, template_addr(2, 77), 32'h0, 4 * pass_edges);
    wait_ctl(20);
    check(master_go, "template read in PASS was not held");
    smp_reset_pulse(2.0 * smp_period, 0.4 * smp_period);
    access_wait();
    check(master_rdata == 32'h0, $sformatf("read in flight across the reset returned 0x%08h", master_rdata));
    check(master_ack_time > smp_rise_time && master_ack_time < smp_rise_time + 12.0 * ctl_period,
          $sformatf("read in flight acknowledged %0.1f ns after smp_rst_n rose", master_ack_time - smp_rise_time));
    add_access(OP_READ, REG_STATUS, IDLE | STATUS_ABORTED, STATUS_STATE | STATUS_PENDING | STATUS_ABORTED);
    add_access(OP_READ, REG_STATUS, IDLE, STATUS_STATE | STATUS_PENDING | STATUS_ABORTED);
    run_script("aborted read");
    check_valid_edge();
    check_reset_values("after the sample reset");
    read_expect(template_addr(2, 77), 32'hA5A5_0077, '1, "template after the aborted read");
    group_end();

    group_begin("reset_smp in-flight write");
    write_reg(template_addr(2, 78), 32'hA5A5_0078);
    start_pass(3);
    access_start(1'b1, template_addr(2, 78), 32'h5A5A_0078, 4 * pass_edges);
    wait_ctl(30);
    check(master_go, "template write in PASS was not held");
    smp_reset_pulse(2.0 * smp_period, 0.7 * smp_period);
    access_wait();
    check(master_ack_time > smp_rise_time && master_ack_time < smp_rise_time + 12.0 * ctl_period,
          $sformatf("write in flight acknowledged %0.1f ns after smp_rst_n rose", master_ack_time - smp_rise_time));
    add_access(OP_READ, REG_STATUS, IDLE | STATUS_ABORTED, STATUS_STATE | STATUS_PENDING | STATUS_ABORTED);
    run_script("aborted write");
    read_reg(template_addr(2, 78), data);
    check(data == 32'hA5A5_0078 || data == 32'h5A5A_0078,
          $sformatf("template after the aborted write is 0x%08h", data));
    check_valid_edge();
    group_end();

    group_begin("reset_smp access right after the reset");
    for (int k = 0; k < 6; k++) begin
      smp_reset_pulse(2.0 * smp_period, 1.5 + real'(k) * (smp_period - 3.0) / 5.0);
      if (k % 2 == 0) begin
        access(1'b0, REG_ID, 32'h0, SMP_RESET_EDGES);
        check(master_rdata == ID_VALUE, $sformatf("first read after the reset gave 0x%08h", master_rdata));
      end else begin
        access(1'b1, REG_STEP, 32'h0002_0300 + 32'(k), SMP_RESET_EDGES);
        add_access(OP_READ, REG_STEP, 32'h0002_0300 + 32'(k), '1);
        run_script("first write after the reset");
      end
      add_access(OP_READ, REG_STATUS, IDLE, STATUS_STATE | STATUS_PENDING | STATUS_ABORTED);
      run_script("status after the reset");
      check_valid_edge();
    end
    group_end();

    // A frame in every cycle around the release finds no swap to perform
    group_begin("reset_smp frames across the release");
    frame_permille = 1000;
    smp_reset_pulse(2.0 * smp_period, 0.5 * smp_period);
    wait_smp(20);
    frame_permille = 0;
    add_access(OP_READ, REG_STATUS, IDLE, STATUS_STATE | STATUS_PENDING | STATUS_ABORTED);
    queue_swap_count();
    run_script("frames across the release");
    check_valid_edge();
    group_end();

    group_begin("reset_smp acknowledged access not replayed");
    for (int k = 0; k < 3; k++) begin
      write_reg(template_addr(1, 5), 32'h1111_0000 + 32'(k));
      write_reg(template_addr(1, 6), 32'h2222_0000 + 32'(k));
      master_hold      = 40;
      master_hold_addr = template_addr(1, 6);
      master_hold_data = 32'h6666_0000 + 32'(k);
      access_start(1'b1, template_addr(1, 5), 32'h5555_0000 + 32'(k), ACK_EDGES);
      wait (ctl_ack === 1'b1);
      wait_ctl(1 + 8 * k);
      smp_reset_pulse(2.0 * smp_period, 2.0 + 3.0 * real'(k));
      access_wait();
      read_reg(REG_STATUS, data);
      add_access(OP_READ, template_addr(1, 5), 32'h5555_0000 + 32'(k), '1);
      add_access(OP_READ, template_addr(1, 6), 32'h2222_0000 + 32'(k), '1);
      add_access(OP_READ, REG_STATUS, IDLE, STATUS_STATE | STATUS_PENDING | STATUS_ABORTED);
      run_script("request held high across the reset");
    end
    group_end();

    // The memories are deselected in test mode, so a write is lost and a read
    // cannot return the stored word, which differs from the word read before.
    group_begin("reset_smp test mode");
    write_reg(template_addr(0, 40), 32'h1357_0040);
    write_reg(template_addr(1, 41), 32'h2468_0041);
    read_expect(template_addr(1, 41), 32'h2468_0041, '1, "template before test mode");
    test_mode = 1'b1;
    wait_smp(4);
    write_reg(REG_AVG_CFG, 32'h0021_0003);
    write_reg(template_addr(0, 40), 32'hDEAD_0040);
    read_reg(template_addr(0, 40), data);
    check(data != 32'h1357_0040 && data != 32'hDEAD_0040,
          $sformatf("template read in test mode returned the word 0x%08h", data));
    read_expect(REG_AVG_CFG, 32'h0021_0003, '1, "AVG_CFG in test mode");

    // Resets straight from the ports
    test_reset_pulse(2.0 * smp_period, 0.4 * smp_period);
    wait_smp(20);
    check_valid_edge(8);
    check_reset_values("after a sample reset in test mode");
    write_reg(REG_STEP, 32'h0003_0201);
    wait_apart_ctl();
    ctl_reset_pulse(2.0 * ctl_period);
    master_now = 1'b1;
    access(1'b0, REG_ID, 32'h0, CTL_RESET_EDGES);
    check(master_rdata == ID_VALUE, $sformatf("read right after a control reset in test mode gave 0x%08h", master_rdata));
    read_expect(REG_STEP, 32'h0003_0201, '1, "STEP after a control reset in test mode");

    wait_smp(4);
    test_mode = 1'b0;
    wait_smp(4);
    read_expect(template_addr(0, 40), 32'h1357_0040, '1, "template after a write in test mode");
    read_expect(template_addr(1, 41), 32'h2468_0041, '1, "template after test mode");
    add_access(OP_READ, REG_STATUS, IDLE | STATUS_VALID, STATUS_STATE | STATUS_PENDING | STATUS_VALID);
    run_script("status after test mode");
    group_end();
  endtask

  // ---- reset_ctl ------------------------------------------------------------

  // Control reset swept over a write
  task automatic ctl_reset_sweep(int steps, bit random_phase);
    bit [31:0] previous = 32'h0;
    bit [31:0] value;
    bit [31:0] seen;
    real       offset;
    write_reg(REG_AVG_CFG, previous);
    for (int k = 0; k < steps; k++) begin
      value = {16'(16'h0100 + k), 16'(k % 9)};
      access_start(1'b1, REG_AVG_CFG, value, ACK_EDGES);
      wait (ctl_req === 1'b1);
      offset = real'(k) * ctl_period / 2.0 + 1.3;
      if (random_phase)
        offset = offset + real'(rand_range(0, 200)) / 10.0;
      #(offset);
      wait_apart_ctl();
      ctl_reset_pulse(2.0 * ctl_period);
      access_wait();
      master_now = 1'b1;
      access(1'b0, REG_AVG_CFG, 32'h0, CTL_RESET_EDGES);
      seen = master_rdata;
      check(seen == previous || seen == value,
            $sformatf("write 0x%08h cut by a control reset %0.1f ns after the request: first read gave 0x%08h, previous 0x%08h",
                      value, offset, seen, previous));
      wait_ctl(30);
      read_expect(REG_AVG_CFG, seen, '1, "AVG_CFG 30 cycles after the control reset");
      previous = seen;
    end
  endtask

  task automatic run_reset_ctl();
    bit [31:0] data;
    start_bench();
    rnd_data      = 1'b1;
    clip_permille = 20;

    // SWAP_COUNT is a sample-domain register
    group_begin("reset_ctl swap count kept");
    swap_now(3);
    wait_ctl(3);
    wait_apart_ctl();
    ctl_reset_pulse(2.0 * ctl_period);
    master_now = 1'b1;
    access(1'b0, REG_SWAP_COUNT, 32'h0, CTL_RESET_EDGES);
    check(master_rdata == 32'd1, $sformatf("SWAP_COUNT right after a control reset is 0x%08h, expected 1", master_rdata));
    group_end();

    group_begin("reset_ctl held write");
    write_reg(template_addr(3, 200), 32'h0BAD_0200);
    start_pass(0);
    access_start(1'b1, template_addr(3, 200), 32'h600D_0200, 4 * pass_edges);
    wait_ctl(10);
    check(master_go, "template write in PASS was not held");
    #(17.0);
    wait_apart_ctl();
    ctl_reset_pulse(2.0 * ctl_period);
    access_wait();
    check(master_abandoned, "held write was acknowledged although its request was reset");
    master_now = 1'b1;
    access(1'b0, REG_ID, 32'h0, CTL_RESET_EDGES);
    check(master_rdata == ID_VALUE, $sformatf("read right after the control reset gave 0x%08h", master_rdata));
    read_reg(REG_STATUS, data);
    check(data[2:0] == 3'(PASS) || data[2:0] == 3'(WAIT),
          $sformatf("state after a control reset in PASS is %0d", data[2:0]));
    poll_state(WAIT);
    read_expect(template_addr(3, 200), 32'h0BAD_0200, '1, "template after the dropped write");
    wait_smp(300);
    read_expect(template_addr(3, 200), 32'h0BAD_0200, '1, "template 300 cycles later");
    add_access(OP_WRITE, REG_CTRL, CTRL_CANCEL, '0);
    add_access(OP_READ, REG_STATUS, IDLE, STATUS_STATE | STATUS_PENDING);
    add_access(OP_READ, REG_AVG_CFG, 32'h0, '1);
    run_script("cancel");
    group_end();

    group_begin("reset_ctl idle reset");
    for (int k = 0; k < 3; k++) begin
      wait_ctl(3);
      #(5.0 + 15.0 * real'(k));
      wait_apart_ctl();
      ctl_reset_pulse(2.0 * ctl_period);
      master_now = 1'b1;
      access(1'b0, REG_ID, 32'h0, CTL_RESET_EDGES);
      check(master_rdata == ID_VALUE, $sformatf("read right after an idle control reset gave 0x%08h", master_rdata));
    end
    group_end();

    group_begin("reset_ctl sweep over a write");
    ctl_reset_sweep(20, 1'b0);
    check_swap_count("after the control resets");
    group_end();
  endtask

  // ---- reset_both -----------------------------------------------------------

  bit traffic_stop = 1'b0;
  bit traffic_done = 1'b0;

  task automatic traffic();
    bit [31:0] r;
    traffic_done = 1'b0;
    while (!traffic_stop) begin
      r = rand32();
      case (r % 12)
        0: access(1'b0, REG_ID, 32'h0, ACK_EDGES);
        1: access(1'b0, REG_STATUS, 32'h0, ACK_EDGES);
        2: access(1'b1, REG_AVG_CFG, {10'h0, r[21:16], 12'h0, r[7:4]}, ACK_EDGES);
        3: access(1'b1, REG_STEP, r & 32'h001F_1F1F, ACK_EDGES);
        4: access(1'b1, template_addr(int'(r[9:8]), int'(r[18:10])), rand32(), bound_for(1'b1, 16'h1000));
        5: access(1'b0, template_addr(int'(r[9:8]), int'(r[18:10])), 32'h0, bound_for(1'b0, 16'h1000));
        6: access(1'b0, history_addr(int'(r[15:8])), 32'h0, bound_for(1'b0, 16'h3000));
        7: access(1'b0, average_addr(int'(r[9:8]), int'(r[18:10])), 32'h0, ACK_EDGES);
        8: access(1'b1, shadow_addr(int'(r[9:8]), int'(r[12:10]) % TAPS), r >> 20, ACK_EDGES);
        9: access(1'b1, REG_CTRL, r[22] ? CTRL_LOOP : (r[23] ? CTRL_CANCEL : CTRL_LOOP | CTRL_SWAP), ACK_EDGES);
        10: access(1'b1, offset_addr(int'(r[9:8])), r >> 18, ACK_EDGES);
        default: access(1'b1, poly_addr(int'(r[12:10]) % TAPS, int'(r[9:8]) % 3), r >> 16, bound_for(1'b1, 16'h0020));
      endcase
      if (!master_abandoned && master_addr == REG_ID && !master_we)
        check(master_rdata == ID_VALUE, $sformatf("ID read 0x%08h during traffic", master_rdata));
    end
    traffic_done = 1'b1;
  endtask

  task automatic reset_from_random_state(int round);
    real       smp_low;
    real       ctl_low;
    bit [31:0] status;
    scoreboard_on  = 1'b0;
    rnd_data       = 1'b1;
    clip_permille  = 30;
    mark_permille  = 3;
    frame_permille = 2;
    write_reg(REG_AVG_CFG, {10'h0, 6'(rand_range(0, 40)), 15'h0, 1'(rand_range(0, 1))});
    traffic_stop = 1'b0;
    fork
      traffic();
    join_none
    wait_smp(rand_range(300, 6000));
    traffic_stop = 1'b1;

    // Both fall together and rise after their own minimum
    smp_low = 2.0 * smp_period;
    ctl_low = 2.0 * ctl_period;
    if (round > 0) begin
      smp_low = smp_low + real'(rand_range(0, 400)) / 10.0;
      ctl_low = ctl_low + real'(rand_range(0, 400)) / 10.0;
    end
    wait_apart();
    smp_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    abandon_access();
    model_reset_fall();
    fork
      begin
        #(smp_low);
        while (!apart_from(1'b1, 1'b0))
          #(0.5);
        smp_rst_n = 1'b1;
        model_reset_rise();
        smp_rise_time = $realtime;
      end
      begin
        #(ctl_low);
        while (!apart_from(1'b0, 1'b1))
          #(0.5);
        ctl_rst_n = 1'b1;
      end
    join
    scoreboard_on = 1'b1;
    wait (traffic_done);
    access_wait();
    master_now = 1'b1;
    access(1'b0, REG_ID, 32'h0, SMP_RESET_EDGES);
    check(master_rdata == ID_VALUE, $sformatf("first read after both resets gave 0x%08h", master_rdata));
    mark_permille = 0;
    read_reg(REG_STATUS, status);
    queue_reset_values('1);
    run_script("after both resets");
    check_valid_edge();
    frame_permille = 2;
    mark_permille  = 3;
    wait_smp(200);
    frame_permille = 0;
    mark_permille  = 0;
    add_access(OP_READ, REG_STATUS, IDLE, STATUS_STATE | STATUS_PENDING | STATUS_MISSED);
    run_script("markers and frames after both resets");
  endtask

  task automatic run_reset_both();
    bit [31:0] data;
    bit [31:0] status;
    bit [31:0] old_word;
    start_bench();

    group_begin("reset_both from a random state");
    reset_from_random_state(0);
    reset_from_random_state(1);
    group_end();

    group_begin("reset_both sample reset over an access");
    rnd_data = 1'b1;
    for (int k = 0; k < 40; k++) begin
      old_word = 32'h7000_0000 + 32'(k);
      if (k % 2 == 1)
        write_reg(template_addr(0, 300 + k), old_word);
      if (k % 2 == 0)
        access_start(1'b0, REG_ID, 32'h0, 4 * ACK_EDGES);
      else
        access_start(1'b1, template_addr(0, 300 + k), 32'h0E00_0000 + 32'(k), 4 * ACK_EDGES);
      wait (ctl_req === 1'b1);
      wait_smp(k);
      smp_reset_pulse(2.0 * smp_period, 1.5 + real'(rand_range(0, 90)) / 10.0);
      access_wait();
      data = master_rdata;
      access(1'b0, REG_STATUS, 32'h0, SMP_RESET_EDGES);
      status = master_rdata;
      if (k % 2 == 0) begin
        check(data == ID_VALUE || (data == 32'h0 && (status & STATUS_ABORTED) != 0),
              $sformatf("ID read with a sample reset %0d cycles in: data 0x%08h, STATUS 0x%08h", k, data, status));
      end else begin
        read_reg(template_addr(0, 300 + k), data);
        check(data == 32'h0E00_0000 + 32'(k) || (data == old_word && (status & STATUS_ABORTED) != 0),
              $sformatf("template write with a sample reset %0d cycles in: word 0x%08h, STATUS 0x%08h", k, data, status));
      end
      check_valid_edge();
    end
    group_end();

    group_begin("reset_both control reset over an access");
    ctl_reset_sweep(20, 1'b1);
    group_end();
  endtask

  // ---- reset_read -----------------------------------------------------------

  localparam int  READ_PHASES = 16;
  localparam real READ_STEP   = 3.0;     // ns between falls of smp_rst_n
  localparam int  READ_FULL   = 5;       // misses of each length printed in full

  int  read_own      [2];
  int  read_acked    [2];
  int  read_aborted  [2];
  int  read_misses   [2];
  real aborted_first [2];
  real aborted_last  [2];

  // Must be called at a ctl_tick. The stretched low phase ends well before
  // the next ctl_clk edge, so that edge comes phase ns after an smp_clk edge.
  task automatic align_smp_clock(real phase);
    real ahead = ctl_edge_time + ctl_period - smp_edge_time;
    real found = ahead - smp_period * $floor(ahead / smp_period);
    real shift = found - phase;
    if (shift < 0.0)
      shift = shift + smp_period;
    smp_stretch = shift;
  endtask

  // One read of ID, with smp_rst_n falling offset ns after the launching edge
  task automatic reset_read_trial(int length, real low, real phase, real offset, output bit acked_first);
    realtime   launch;
    realtime   fall;
    realtime   rise;
    realtime   acked;
    real       seen_phase;
    real       fall_offset;
    bit [31:0] data;
    bit [31:0] status;
    bit [31:0] cleared;
    int        edges;
    string     why;
    string     text;

    ctl_tick();
    align_smp_clock(phase);
    access_start(1'b0, REG_ID, 32'h0, 4 * ACK_EDGES + int'($ceil(low / ctl_period)));
    @(posedge ctl_clk);
    launch     = $realtime;
    seen_phase = launch - smp_edge_time;
    check(ctl_req === 1'b1, "reset_read: ctl_req not high at the launching edge");
    check(seen_phase > phase - 0.01 && seen_phase < phase + 0.01,
          $sformatf("reset_read: launching edge %0.3f ns after smp_clk rose, aimed at %0.3f ns", seen_phase, phase));

    // Reset, both edges kept 1.5 ns from smp_clk edges
    #(offset);
    while (!apart_from(1'b1, 1'b0))
      #(0.5);
    fall        = $realtime;
    fall_offset = fall - launch;
    smp_rst_n   = 1'b0;
    model_reset_fall();
    #(low);
    while (!apart_from(1'b1, 1'b0))
      #(0.5);
    smp_rst_n = 1'b1;
    model_reset_rise();
    rise          = $realtime;
    smp_rise_time = rise;

    access_wait();
    data        = master_rdata;
    edges       = master_edges;
    acked       = master_ack_time;
    acked_first = acked < fall;
    access(1'b0, REG_STATUS, 32'h0, SMP_RESET_EDGES);
    status  = master_rdata;
    cleared = 32'h0;
    if (data == 32'h0 && (status & STATUS_ABORTED) != 0) begin
      access(1'b0, REG_STATUS, 32'h0, SMP_RESET_EDGES);
      cleared = master_rdata;
    end

    // Outcome
    why = "";
    if (master_abandoned)
      why = "read abandoned";
    else if (data == ID_VALUE && (status & STATUS_ABORTED) != 0)
      why = "own word, but ABORTED set";
    else if (data == ID_VALUE)
      read_own[length]++;
    else if (data != 32'h0)
      why = "wrong word";
    else if ((status & STATUS_ABORTED) == 0)
      why = "0 with ABORTED clear";
    else if ((cleared & STATUS_ABORTED) != 0)
      why = "ABORTED still set at the second STATUS read";
    else begin
      read_aborted[length]++;
      if (fall_offset < aborted_first[length])
        aborted_first[length] = fall_offset;
      if (fall_offset > aborted_last[length])
        aborted_last[length] = fall_offset;
    end
    if (acked_first && why == "" && data == ID_VALUE)
      read_acked[length]++;

    check_count++;
    group_checks++;
    if (why != "") begin
      miss_count++;
      group_misses++;
      read_misses[length]++;
      if (read_misses[length] <= READ_FULL)
        text = {$sformatf("reset_read: %s. ID read launched by the ctl_clk edge at %0.3f ns, %0.3f ns after smp_clk rose, ",
                          why, launch, seen_phase),
                $sformatf("smp_rst_n low from %0.3f ns (launch + %0.3f ns) to %0.3f ns, ", fall, fall_offset, rise),
                $sformatf("ctl_ack seen at %0.3f ns (%0d edges) with ctl_rdata 0x%08h, next STATUS 0x%08h",
                          acked, edges, data, status)};
      else
        text = $sformatf("reset_read: %s: phase %0.3f ns, fall +%0.3f ns, low %0.1f ns, ctl_rdata 0x%08h, STATUS 0x%08h",
                         why, seen_phase, fall_offset, rise - fall, data, status);
      if (why == "ABORTED still set at the second STATUS read")
        text = {text, $sformatf(", then 0x%08h", cleared)};
      $display("BENCH FAIL %s", text);
    end
  endtask

  task automatic run_reset_read();
    real lows [2];
    real limit;
    bit  acked_first;
    lows[0] = 24.3;
    lows[1] = 400.0;
    limit   = real'(ACK_EDGES + 1) * ctl_period;
    start_bench();
    rnd_data = 1'b1;
    watchdog_extend(5.0e6);

    // Each phase sweeps the fall until the acknowledge comes before it
    for (int l = 0; l < 2; l++) begin
      group_begin($sformatf("reset_read smp_rst_n low %0.1f ns", lows[l]));
      read_own[l]      = 0;
      read_acked[l]    = 0;
      read_aborted[l]  = 0;
      read_misses[l]   = 0;
      aborted_first[l] = FAR;
      aborted_last[l]  = -1.0;
      for (int p = 0; p < READ_PHASES; p++)
        for (int k = 0; real'(k) * READ_STEP <= limit; k++) begin
          reset_read_trial(l, lows[l], (real'(p) + 0.5) * smp_period / real'(READ_PHASES), real'(k) * READ_STEP,
                           acked_first);
          if (acked_first)
            break;
        end
      $display("reset_read low %0.1f ns: %0d reads, %0d own word (%0d acknowledged before the fall), %0d read 0 with ABORTED set, %0d missed",
               lows[l], read_own[l] + read_aborted[l] + read_misses[l], read_own[l], read_acked[l], read_aborted[l], read_misses[l]);
      if (read_aborted[l] > 0)
        $display("reset_read low %0.1f ns: aborted for falls %0.1f to %0.1f ns after the launching edge",
                 lows[l], aborted_first[l], aborted_last[l]);
      group_end();
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // Directed part, then the case of the same name
  task automatic run_test(string name);
    case (name)
      "workload":   run_workload();
      "fir":        run_fir();
      "swap":       run_swap();
      "avg_k0":     run_avg();
      "avg_k8":     ;
      "cancel":     run_cancel();
      "ctl":        run_ctl();
      "estimator":  run_estimator();
      "reset_smp":  run_reset_smp();
      "reset_ctl":  run_reset_ctl();
      "reset_both": run_reset_both();
      "reset_read": run_reset_read();
      default:      miss($sformatf("unknown test '%s'", name));
    endcase
    case (name)
      "workload": case_name = "workload";
      "fir":      case_name = "fir_random";
      "swap":     case_name = "swap_boundary";
      "avg_k0":   case_name = "avg_k0";
      "avg_k8":   case_name = "avg_k8";
      "cancel":   case_name = "cancel";
      default:    case_name = "";
    endcase
    if (case_name != "")
      play_case(case_name, name == "workload");
  endtask

  initial begin : main
    int first;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      seeded = 1'b1;
    void'($value$plusargs("period_ns=%f", smp_period));
    random_state = (32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9)) | 32'h1;
    if (seeded) begin
      smp_phase = real'(rand_range(0, 12000)) / 1000.0 + 0.013;
      ctl_phase = real'(rand_range(0, 49000)) / 1000.0 + 0.029;
    end
    model_identity();
    pass_edges = edges_for(PASS_LIMIT);
    log_edges  = edges_for(LOG_CYCLES);
    clocks_set = 1'b1;

    // Tests named in +test=, separated by commas, in that order
    first = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name.getc(i) == ",") begin
        run_test(test_name.substr(first, i - 1));
        first = i + 1;
      end

    wait_ctl(4);
    if (scoreboard_on)
      $display("scoreboard: %0d output cycles compared", scoreboard_checked);
    finish_run();
  end

endmodule
