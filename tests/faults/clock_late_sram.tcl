# ============================================================================
# clock_late_sram.tcl   fault input: one SRAM clock pin 2 ns late
# ============================================================================

# Four delay cells in front of clk0 of the first averager SRAM
set pin u_averager/u_mem0/u_macro/clk0
for {set stage 0} {$stage < 4} {incr stage} {
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_2 -net [get_full_name [get_nets -of_objects [get_pins $pin]]] \
    -load_pins [get_pins $pin] -buffer_name late_clock -net_name late_clock
}
