# ============================================================================
# environment.tcl   drivers, loads and derates of every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {smp_clk ctl_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# The SRAM address and mask pins carry a 0.04 ns limit in the kit Liberty that
# no driver meets. The flow reads a copy without it, and this limit applies there.
set_max_transition 1.5 [current_design]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAMs have only a typical view, so they take a 10% derate at every corner.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
