// ============================================================================
// gate_harness.sv   averager against a copy with its gate open
// ============================================================================

module gate_harness (
  input logic         rst,
  input logic         pulse_mark,
  input logic [55:0]  cor_data,
  input logic [3:0]   pass_select,
  input logic [8:0]   pass_addr,
  input logic         ctl_read,
  input logic [10:0]  ctl_addr,
  input logic [127:0] memory_rdata,

  input logic         loop_next,
  input logic         swap_request,
  input logic         cancel_request,
  input logic [3:0]   k_next,
  input logic [15:0]  delay_next,
  input logic [17:0]  step_next,
  input logic         pass_done,
  input logic         swap_done
);

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  // One solver step is half a clock period. Inputs may change in every step,
  // but registers and the gate latch take the value of the low phase.
  (* gclk *) logic global_clk;
  logic clk = 1'b0;

  always @(posedge global_clk)
    clk <= !clk;

  localparam int RESET_CYCLES = 2;

  logic [1:0] cycle_count = 2'd0;

  always @(posedge clk)
    if (cycle_count != 2'd3)
      cycle_count <= cycle_count + 2'd1;

  // reset for the first two cycles, then free
  always @*
    if (cycle_count < RESET_CYCLES)
      assume (rst);

  // functional mode
  logic test_mode;
  logic scan_en;

  assign test_mode = 1'b0;
  assign scan_en   = 1'b0;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [2:0]  state;
  logic [3:0]  k;
  logic [15:0] delay;
  logic        accumulate;
  logic        drain;
  logic        gated_accumulate_done;
  logic [1:0]  drain_q;

  // The sequencer follows the accumulate_done of u_gated alone. Both copies
  // must give the same accumulate_done in every cycle, so a sequencer of
  // their own would run alike in each up to the first difference.
  sequencer u_sequencer (
    .clk             (clk),
    .rst             (rst),
    .loop_next       (loop_next),
    .swap_request    (swap_request),
    .cancel_request  (cancel_request),
    .k_next          (k_next),
    .delay_next      (delay_next),
    .step_next       (step_next),
    .accumulate_done (gated_accumulate_done),
    .pass_done       (pass_done),
    .swap_done       (swap_done),
    .state           (state),
    .swap_pending    (),
    .swap_armed      (),
    .commit          (),
    .k               (k),
    .delay           (delay),
    .step            (),
    .drain_q         (drain_q)
  );

  // as decoded in the estimator
  assign accumulate = (state == 3'd1);
  assign drain      = (state == 3'd2);

  // ==========================================================================
  // Copies
  // ==========================================================================

  // u_gated is the averager as built, u_open the same netlist with the net
  // u_gate.enable tied to 1. The script removes the four sram_512x32
  // instances of each copy, which turns their pins into ports named
  // u_memN_<pin>, and makes every *_q register and gated_clk a port.
  //
  // One free word per memory feeds the read data of both copies. This is
  // sound because a wrapper and its macro see nothing but their pins, and
  // their read register runs on the ungated clock. Identical selected writes
  // leave identical contents, and identical selected reads then return
  // identical words. The kit model sets dout1 to x after every rising edge
  // and loads it only when csb1 was low, so an unselected read returns
  // nothing of either copy. The averager uses rdata only as the addend of a
  // later write, which must follow a selected read of its memory two edges
  // earlier (Read before write). The rdata port passes the same word in both
  // copies.

  `define MEMORY_PINS(name, n)                                          \
    .u_mem``n``_clk          (name``_clk_pin[n]),                        \
    .u_mem``n``_test_mode    (name``_test_mode_pin[n]),                  \
    .u_mem``n``_write_enable (name``_write_enable[n]),                   \
    .u_mem``n``_write_addr   (name``_write_addr[9*n +: 9]),              \
    .u_mem``n``_write_data   (name``_write_data[32*n +: 32]),            \
    .u_mem``n``_read_enable  (name``_read_enable[n]),                    \
    .u_mem``n``_read_addr    (name``_read_addr[9*n +: 9]),               \
    .u_mem``n``_read_data    (memory_rdata[32*n +: 32])

  `define GATE_COPY(name, done)                                         \
  logic [15:0]  name``_missed;                                          \
  logic [127:0] name``_rdata;                                           \
  logic [3:0]   name``_clk_pin;                                         \
  logic [3:0]   name``_test_mode_pin;                                   \
  logic [3:0]   name``_write_enable;                                    \
  logic [35:0]  name``_write_addr;                                      \
  logic [127:0] name``_write_data;                                      \
  logic [3:0]   name``_read_enable;                                     \
  logic [35:0]  name``_read_addr;                                       \
  logic         name``_gated_clk;                                       \
  logic         name``_memory_enable_q;                                 \
  logic         name``_mark_q;                                          \
  logic         name``_in_accumulate_q;                                 \
  logic         name``_entry_cycle_q;                                   \
  logic [16:0]  name``_window_q;                                        \
  logic [8:0]   name``_started_q;                                       \
  logic [15:0]  name``_missed_q;                                        \
  logic         name``_reading_q;                                       \
  logic [8:0]   name``_read_addr_q;                                     \
  logic         name``_first_q;                                         \
  logic         name``_final_q;                                         \
  logic         name``_fetch_valid_q;                                   \
  logic         name``_write_valid_q;                                   \
  logic [8:0]   name``_fetch_addr_q;                                    \
  logic         name``_fetch_first_q;                                   \
  logic [8:0]   name``_write_addr_q;                                    \
  logic         name``_write_first_q;                                   \
  logic [55:0]  name``_sample_q;                                        \
                                                                        \
  averager_``name u_``name (                                            \
    .clk             (clk),                                             \
    .rst             (rst),                                             \
    .test_mode       (test_mode),                                       \
    .scan_en         (scan_en),                                         \
    .accumulate      (accumulate),                                      \
    .drain           (drain),                                           \
    .k               (k),                                               \
    .delay           (delay),                                           \
    .accumulate_done (done),                                            \
    .missed          (name``_missed),                                   \
    .pulse_mark      (pulse_mark),                                      \
    .cor_data        (cor_data),                                        \
    .pass_select     (pass_select),                                     \
    .pass_addr       (pass_addr),                                       \
    .ctl_read        (ctl_read),                                        \
    .ctl_addr        (ctl_addr),                                        \
    .rdata           (name``_rdata),                                    \
    `MEMORY_PINS(name, 0),                                              \
    `MEMORY_PINS(name, 1),                                              \
    `MEMORY_PINS(name, 2),                                              \
    `MEMORY_PINS(name, 3),                                              \
    .gated_clk       (name``_gated_clk),                                \
    .memory_enable_q (name``_memory_enable_q),                          \
    .mark_q          (name``_mark_q),                                   \
    .in_accumulate_q (name``_in_accumulate_q),                          \
    .entry_cycle_q   (name``_entry_cycle_q),                            \
    .window_q        (name``_window_q),                                 \
    .started_q       (name``_started_q),                                \
    .missed_q        (name``_missed_q),                                 \
    .reading_q       (name``_reading_q),                                \
    .read_addr_q     (name``_read_addr_q),                              \
    .first_q         (name``_first_q),                                  \
    .final_q         (name``_final_q),                                  \
    .fetch_valid_q   (name``_fetch_valid_q),                            \
    .write_valid_q   (name``_write_valid_q),                            \
    .fetch_addr_q    (name``_fetch_addr_q),                             \
    .fetch_first_q   (name``_fetch_first_q),                            \
    .write_addr_q    (name``_write_addr_q),                             \
    .write_first_q   (name``_write_first_q),                            \
    .sample_q        (name``_sample_q)                                  \
  );

  logic open_accumulate_done;

  `GATE_COPY(gated, gated_accumulate_done)
  `GATE_COPY(open, open_accumulate_done)

  // ==========================================================================
  // Common power-up state
  // ==========================================================================

  // Registers without a reset start from one arbitrary state in both copies.
  always @*
    if ($initstate)
      assume (
        gated_memory_enable_q == open_memory_enable_q &&
        gated_mark_q          == open_mark_q          &&
        gated_in_accumulate_q == open_in_accumulate_q &&
        gated_entry_cycle_q   == open_entry_cycle_q   &&
        gated_window_q        == open_window_q        &&
        gated_started_q       == open_started_q       &&
        gated_missed_q        == open_missed_q        &&
        gated_reading_q       == open_reading_q       &&
        gated_read_addr_q     == open_read_addr_q     &&
        gated_first_q         == open_first_q         &&
        gated_final_q         == open_final_q         &&
        gated_fetch_valid_q   == open_fetch_valid_q   &&
        gated_write_valid_q   == open_write_valid_q   &&
        gated_fetch_addr_q    == open_fetch_addr_q    &&
        gated_fetch_first_q   == open_fetch_first_q   &&
        gated_write_addr_q    == open_write_addr_q    &&
        gated_write_first_q   == open_write_first_q   &&
        gated_sample_q        == open_sample_q);

  // ==========================================================================
  // Ports
  // ==========================================================================

  always @* begin
    port_accumulate_done : assert (gated_accumulate_done == open_accumulate_done);
    port_missed          : assert (gated_missed == open_missed);
    port_rdata           : assert (gated_rdata == open_rdata);
  end

  // ==========================================================================
  // SRAM pins
  // ==========================================================================

  // The wrapper drives csb0 = ~(write_enable & ~test_mode) and
  // csb1 = ~(read_enable & ~test_mode), with web0 at 0 and wmask0 at 4'hf, so
  // its pins give those of the macro.
  always @* begin
    pin_clk          : assert (gated_clk_pin == open_clk_pin);
    pin_test_mode    : assert (gated_test_mode_pin == open_test_mode_pin);
    pin_write_enable : assert (gated_write_enable == open_write_enable);
    pin_read_enable  : assert (gated_read_enable == open_read_enable);
  end

  for (genvar memory = 0; memory < 4; memory++) begin : g_memory
    always @* begin
      if (gated_write_enable[memory]) begin
        assert (gated_write_addr[9*memory +: 9] == open_write_addr[9*memory +: 9]);
        assert (gated_write_data[32*memory +: 32] == open_write_data[32*memory +: 32]);
      end

      if (gated_read_enable[memory])
        assert (gated_read_addr[9*memory +: 9] == open_read_addr[9*memory +: 9]);
    end
  end

  // ==========================================================================
  // Read before write
  // ==========================================================================

  logic [3:0] read_enable_1;
  logic [3:0] read_enable_2;

  always @(posedge clk) begin
    read_enable_1 <= gated_read_enable;
    read_enable_2 <= read_enable_1;
  end

  // A write of a later window adds the word read two edges earlier
  for (genvar memory = 0; memory < 4; memory++) begin : g_read_before_write
    always @*
      if (cycle_count != 2'd0 && gated_write_enable[memory] && !gated_write_first_q)
        assert (read_enable_2[memory]);
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  // These are proved with the rest and make the set inductive over one clock
  // cycle. They hold from the first reset edge on. Outside ACCUMULATE and
  // DRAIN the gated pipeline is empty, so an extra edge while the gate is
  // closed reloads its control registers with their own values.
  logic reset_seen;
  logic in_accumulate;
  logic in_drain;
  logic all_started;
  logic [16:0] final_window;

  assign reset_seen    = (cycle_count != 2'd0);
  assign in_accumulate = (state == 3'd1);
  assign in_drain      = (state == 3'd2);
  assign all_started   = (gated_started_q == (9'd1 << k));
  assign final_window  = (gated_read_addr_q <= 9'd507) ? 17'd507 - 17'(gated_read_addr_q) : 17'd0;

  always @*
    if (reset_seen) begin
      outside_empty  : assert (in_accumulate || in_drain ||
                               (gated_window_q == 17'd0 && !gated_reading_q && !gated_fetch_valid_q &&
                                !gated_write_valid_q && !gated_in_accumulate_q && !gated_entry_cycle_q));

      drain_retiring : assert (!in_drain ||
                               (gated_window_q == 17'd0 && !gated_reading_q && all_started && !gated_entry_cycle_q &&
                                (drain_q == 2'd2 || (!gated_fetch_valid_q && !gated_in_accumulate_q)) &&
                                (drain_q != 2'd0 || !gated_write_valid_q)));

      first_empty    : assert (!(in_accumulate && !gated_in_accumulate_q) ||
                               (gated_window_q == 17'd0 && !gated_reading_q && !gated_fetch_valid_q &&
                                !gated_write_valid_q && !gated_entry_cycle_q));

      entry_empty    : assert (!gated_entry_cycle_q ||
                               (gated_window_q == 17'd0 && !gated_reading_q && !gated_fetch_valid_q &&
                                !gated_write_valid_q));

      final_run      : assert (!(gated_reading_q && gated_final_q) || (all_started && gated_window_q == final_window));

      read_opened    : assert (!gated_reading_q || gated_memory_enable_q);
      fetch_read     : assert (!gated_fetch_valid_q || read_enable_1 == 4'hf);
      write_read     : assert (!gated_write_valid_q || read_enable_2 == 4'hf);
    end

  // The copies hold the same control state, and the same pipeline data where
  // it is valid.
  always @* begin
    same_control : assert (
      gated_memory_enable_q == open_memory_enable_q &&
      gated_mark_q          == open_mark_q          &&
      gated_in_accumulate_q == open_in_accumulate_q &&
      gated_entry_cycle_q   == open_entry_cycle_q   &&
      gated_window_q        == open_window_q        &&
      gated_started_q       == open_started_q       &&
      gated_missed_q        == open_missed_q        &&
      gated_reading_q       == open_reading_q       &&
      gated_read_addr_q     == open_read_addr_q     &&
      gated_first_q         == open_first_q         &&
      gated_final_q         == open_final_q         &&
      gated_fetch_valid_q   == open_fetch_valid_q   &&
      gated_write_valid_q   == open_write_valid_q);

    same_fetch  : assert (!gated_fetch_valid_q ||
                          (gated_fetch_addr_q == open_fetch_addr_q && gated_fetch_first_q == open_fetch_first_q));
    same_write  : assert (!gated_write_valid_q ||
                          (gated_write_addr_q == open_write_addr_q && gated_write_first_q == open_write_first_q));
    same_sample : assert (!gated_memory_enable_q || gated_sample_q == open_sample_q);
  end

  // ==========================================================================
  // Reach
  // ==========================================================================

  // The gate closes while the open copy is clocked, the copies then hold
  // different pipeline data, and a write reaches the memories.
  always @*
    if (reset_seen) begin
      gate_held      : cover (clk && open_gated_clk && !gated_gated_clk);
      copies_differ  : cover (gated_sample_q != open_sample_q);
      memory_written : cover (gated_write_enable != 4'h0);
    end

endmodule
