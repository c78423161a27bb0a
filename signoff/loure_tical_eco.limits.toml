# ============================================================================
# loure_tical_eco.limits.toml   specification limits of the ECO revision
# ============================================================================

kind  = "block"
kit   = "sky130hd"
cells = 78000                          # ceiling: twice the planned 39,000 cells

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc   = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc   = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc   = "min"

# ----------------------------------------------------------------------------
# Bars
# ----------------------------------------------------------------------------

[limits]
ir_drop_pct    = 3.0                   # per rail
derate_percent = 5.0                   # OCV, early and late

[routing]
top_layer        = "met4"              # met5 belongs to the chip grid
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]                       # sample clock, 82.5 MHz
name           = ["smp_clk"]
modes          = ["func"]
period_ns      = 12.121
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]                       # control port clock, 20 MHz
name           = ["ctl_clk"]
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]                       # scan shift, 25 MHz
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.36]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]                        # ADC samples, west edge, ECO launch budget
name     = ["adc_*"]
modes    = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]                        # corrected samples, north edge, ECO capture budget
name      = ["cor_*"]
modes     = ["func"]
output_ns = [0.0, 6.3]

[[timing.port]]                        # pulser marker and control port, south edge
name       = ["pulse_*", "ctl_*"]
modes      = ["func"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]                        # clock inputs
name   = ["smp_clk", "ctl_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]                        # every other port and mode
name       = ["*"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver     = "sky130_fd_sc_hd__buf_4"
load_ff    = 20.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[[goal]]                               # corrected samples per cycle, workload run
figure = "bench_samples_per_cycle"
min    = 4.0

[[goal]]                               # ADC input to corrected output
figure = "bench_max_latency_cycles"
max    = 7

[[goal]]                               # one estimator pass
figure = "bench_max_pass_cycles"
max    = 2200

[[goal]]                               # outline frozen at RTL freeze: 3:2 die, 46% at floorplan
figure = "die_area_um2"
max    = 6.121e6                       # 3,029.9 x 2,019.9 um
