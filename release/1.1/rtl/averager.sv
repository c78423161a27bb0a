// ============================================================================
// averager.sv   marker-locked averaging of corrected records
// ============================================================================

module averager (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         scan_en,

  // sequencer
  input  logic         accumulate,
  input  logic         drain,
  input  logic [3:0]   k,
  input  logic [15:0]  delay,
  output logic         accumulate_done,
  output logic [15:0]  missed,

  // samples
  input  logic         pulse_mark,
  input  logic [55:0]  cor_data,

  // estimator reads
  input  logic [3:0]   pass_select,
  input  logic [8:0]   pass_addr,

  // control reads
  input  logic         ctl_read,
  input  logic [10:0]  ctl_addr,

  output logic [127:0] rdata
);

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // The gate also opens during reset so that the gated registers see their
  // synchronous reset.
  logic gated_clk;
  logic memory_enable_q;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (accumulate | drain | rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Follows the gate by one edge, so the chip selects of the gated pipeline
  // drop in the first cycle whose registers were not clocked.
  always_ff @(posedge clk)
    if (rst)
      memory_enable_q <= 1'b0;
    else
      memory_enable_q <= accumulate | drain;

  // ==========================================================================
  // Marker qualification
  // ==========================================================================

  // marker and state, one cycle late
  logic mark_q;
  logic in_accumulate_q;
  logic entry_cycle_q;

  always_ff @(posedge clk)
    mark_q <= pulse_mark;

  always_ff @(posedge clk)
    if (rst) begin
      in_accumulate_q <= 1'b0;
      entry_cycle_q   <= 1'b0;
    end else begin
      in_accumulate_q <= accumulate;
      entry_cycle_q   <= accumulate & ~in_accumulate_q;
    end

  // ==========================================================================
  // Windows
  // ==========================================================================

  // window_q counts down the cycles of the open window, D+511 of them after
  // the marker cycle. Markers after the last window has started are counted
  // as missed as well.
  logic [16:0] window_q;
  logic [8:0]  started_q;
  logic [15:0] missed_q;
  logic        window_open;
  logic        all_started;
  logic        eligible;
  logic        accept;

  assign window_open = (window_q != 17'd0);
  assign all_started = (started_q == (9'd1 << k));
  assign eligible    = mark_q & in_accumulate_q;
  assign accept      = eligible & ~entry_cycle_q & ~window_open & ~all_started;

  always_ff @(posedge gated_clk)
    if (rst)
      window_q <= 17'd0;
    else if (accept)
      window_q <= {1'b0, delay} + 17'd511;
    else if (window_open)
      window_q <= window_q - 17'd1;

  always_ff @(posedge gated_clk)
    if (rst)
      started_q <= 9'd0;
    else if (entry_cycle_q)
      started_q <= 9'd0;
    else if (accept)
      started_q <= started_q + 9'd1;

  always_ff @(posedge gated_clk)
    if (rst)
      missed_q <= 16'd0;
    else if (eligible & ~accept & (missed_q != 16'hffff))
      missed_q <= missed_q + 16'd1;

  assign missed = missed_q;

  // ==========================================================================
  // Read-modify-write
  // ==========================================================================

  // Entry i is addressed in cycle m+D+6+i and written two cycles later, with
  // the sample that cor_data carried in the cycle between.
  logic       reading_q;
  logic [8:0] read_addr_q;
  logic       first_q;
  logic       final_q;
  logic       fetch_valid_q;
  logic [8:0] fetch_addr_q;
  logic       fetch_first_q;
  logic       write_valid_q;
  logic [8:0] write_addr_q;
  logic       write_first_q;
  logic [55:0] sample_q;

  always_ff @(posedge gated_clk)
    if (rst)
      reading_q <= 1'b0;
    else if (window_q == 17'd508)
      reading_q <= 1'b1;
    else if (read_addr_q == 9'd511)
      reading_q <= 1'b0;

  always_ff @(posedge gated_clk)
    if (window_q == 17'd508) begin
      read_addr_q <= 9'd0;
      first_q     <= (started_q == 9'd1);
      final_q     <= all_started;
    end else if (reading_q) begin
      read_addr_q <= read_addr_q + 9'd1;
    end

  assign accumulate_done = reading_q & final_q & (read_addr_q == 9'd511);

  always_ff @(posedge gated_clk)
    if (rst) begin
      fetch_valid_q <= 1'b0;
      write_valid_q <= 1'b0;
    end else begin
      fetch_valid_q <= reading_q;
      write_valid_q <= fetch_valid_q;
    end

  always_ff @(posedge gated_clk) begin
    fetch_addr_q  <= read_addr_q;
    fetch_first_q <= first_q;
    write_addr_q  <= fetch_addr_q;
    write_first_q <= fetch_first_q;
    sample_q      <= cor_data;
  end

  // ==========================================================================
  // Memories A0 to A3
  // ==========================================================================

  logic [8:0]  port_addr;
  logic        write_enable;
  logic [3:0]  read_enable;
  logic [31:0] sum [4];

  // port 1: control in IDLE, read-modify-write in ACCUMULATE, estimator in PASS
  assign port_addr    = ctl_read ? ctl_addr[8:0] : (memory_enable_q ? read_addr_q : pass_addr);
  assign write_enable = write_valid_q & memory_enable_q;

  // The gated pipeline selects no memory while its gate is closed
  always_ff @(posedge clk)
    if (!rst && !memory_enable_q) begin
      gate_closed_write : assert (!write_enable);
      gate_closed_read  : assert (!reading_q);
    end

  // The first window writes the sample alone. The choice follows the adder,
  // so that its wide select stays off the read data path.
  for (genvar path = 0; path < 4; path++) begin : g_path
    logic [31:0] sample;

    assign sample    = {{18{sample_q[14*path+13]}}, sample_q[14*path +: 14]};
    assign sum[path] = write_first_q ? sample : rdata[32*path +: 32] + sample;
    assign read_enable[path] = (reading_q & memory_enable_q) | pass_select[path] | (ctl_read & (ctl_addr[10:9] == 2'(path)));
  end

  sram_512x32 u_mem0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (write_enable),
    .write_addr   (write_addr_q),
    .write_data   (sum[0]),
    .read_enable  (read_enable[0]),
    .read_addr    (port_addr),
    .read_data    (rdata[31:0])
  );

  sram_512x32 u_mem1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (write_enable),
    .write_addr   (write_addr_q),
    .write_data   (sum[1]),
    .read_enable  (read_enable[1]),
    .read_addr    (port_addr),
    .read_data    (rdata[63:32])
  );

  sram_512x32 u_mem2 (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (write_enable),
    .write_addr   (write_addr_q),
    .write_data   (sum[2]),
    .read_enable  (read_enable[2]),
    .read_addr    (port_addr),
    .read_data    (rdata[95:64])
  );

  sram_512x32 u_mem3 (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (write_enable),
    .write_addr   (write_addr_q),
    .write_data   (sum[3]),
    .read_enable  (read_enable[3]),
    .read_addr    (port_addr),
    .read_data    (rdata[127:96])
  );

endmodule
