# ============================================================================
# loure_tical.toml   release 1.2 sign-off, base revision
# ============================================================================

include = "signoff/loure_tical.limits.toml"
design  = "design.json"
patience = 4

# The 1.2 base is the 1.1 RTL through the whole flow, with spare-cell islands.
# Its reference for equivalence is the flow's own synthesized netlist. The
# spares (spare_*) have tied inputs and open outputs, so they add no logic,
# no clock sink and no timing endpoint with a clock.
[vars]
base = "build/flow/results/sky130hd/loure_tical/v12"

[files]
synth = "$base/1_2_yosys.v"
odb   = "$base/6_final.odb"
gds   = "$base/6_final.gds"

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
reason = "held in smp_clk from the edge that sets done_q until the request falls, a sample-domain reset included, and captured in ctl_clk only once the acknowledge synchronizer shows done_q"

# ----------------------------------------------------------------------------
# SRAM pin limits
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the kit Liberty sets 0.04 ns of slew on the SRAM address and mask pins, which no cell meets; the constraints hold them to 1.5 ns"
