# ============================================================================
# loure_tical.toml   release 1.1.1 sign-off, base revision
# ============================================================================

include = "signoff/loure_tical.limits.toml"
name    = "loure_tical_1_1"
design  = "release/1.1/design.json"
patience = 4

# The 1.1 base is the functional ECO on release 1.0's routed base, which the
# flow builds from the 1.0 RTL. Its reference for equivalence is the 1.1 RTL
# synthesized with the flow's own settings.
[vars]
base = "build/flow/results/sky130hd/loure_tical/base"
func = "build/func/flow/results/sky130hd/loure_tical/func"

[files]
synth = "build/flow/results/sky130hd/loure_tical/v11/1_2_yosys.v"
odb   = "$func/6_final.odb"
gds   = "$func/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen 1.0 base
# ----------------------------------------------------------------------------

[frozen]
start  = "$base/6_final.odb"
keep   = ["clock_tree", "outline", "ports", "pins"]
except = ["u_ctl/swap_count_q*", "u_ctl/is_swap_count*"]
reason = "the functional ECO adds the SWAP_COUNT logic and the new ID to the routed 1.0 base; the tree, the outline, the ports and their pins stay as routed, and the 17 new scan flops of SWAP_COUNT join existing smp_clk leaf nets as new clock sinks, with no clock cell added, moved or resized"

# At most 1% of 1.0's 53,945 placed cells (539) for the functional patch,
# and 3% (1,618) with the SRAM input slew repair, which the ECO stage counts
# apart (eco/func_eco.tcl). The frozen check does not count added diodes, so
# cells are counted as added from the growth of placed_cells, with the
# removed ones.
[[goal]]
figure = "eco_cells_changed"
value  = "cells_moved + cells_resized + cells_removed + (placed_cells - 53945 + cells_removed)"
max    = 1618

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["smp_rst_n", "ctl_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each taken through the reset synchronizer of its domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctl.launch_q", "u_ctl.done_q", "u_ctl.ready_q"]
reason = "request, acknowledge and ready of the control port handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ctl.hold_we", "u_ctl.reg_addr", "u_ctl.reg_wdata"]
reason = "held in ctl_clk registers from the launch until the acknowledge, and used in smp_clk only once the request synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from   = ["u_ctl.result_q"]
to     = ["u_ctl.ctl_rdata"]
reason = "held in smp_clk while the acknowledge is high, and captured in ctl_clk only once the acknowledge synchronizer shows it"

# ----------------------------------------------------------------------------
# SRAM pin limits
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the kit Liberty sets 0.04 ns of slew on the SRAM address and mask pins, which no cell meets; the constraints hold them to 1.5 ns"
