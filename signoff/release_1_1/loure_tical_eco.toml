# ============================================================================
# loure_tical_eco.toml   release 1.1.1 sign-off, north revision
# ============================================================================

include = "signoff/loure_tical_eco.limits.toml"
name    = "loure_tical_eco_1_1"
design  = "release/1.1/design.json"
patience = 4

# The north revision is the I/O ECO on the routed 1.1 base. Its RTL is the
# 1.1 RTL, so the 1.1 synthesized netlist is the reference for equivalence.
[vars]
base = "build/func/flow/results/sky130hd/loure_tical/func"
eco  = "build/eco/flow/results/sky130hd/loure_tical/eco"

[files]
synth = "build/flow/results/sky130hd/loure_tical/v11/1_2_yosys.v"
odb   = "$eco/6_final.odb"
gds   = "$eco/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen 1.1 base
# ----------------------------------------------------------------------------

[frozen]
start  = "$base/6_final.odb"
keep   = ["clock_tree", "logic", "outline", "ports"]
reason = "the ECO moves the corrected-sample pins on the routed 1.1 base and repairs only their nets; the tree, the logic, the outline and the port list stay as routed"

# At most 3% of the placed cells may be added, removed, moved or resized. The
# bound is 3% of release 1.0's 53,945 placed cells (1,618), which is below 3%
# of the 1.1 base's, since that base has more cells. The frozen check does not
# count added antenna diodes, which the ECO stage reports itself.
[[goal]]
figure = "eco_cells_changed"
value  = "cells_moved + cells_removed + cells_added + cells_resized"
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
sdc  = ["eco/func.sdc"]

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
