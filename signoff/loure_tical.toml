# ============================================================================
# loure_tical.toml   sign-off configuration of the base revision
# ============================================================================

include = "signoff/loure_tical.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/loure_tical/base/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/loure_tical/base/6_final.odb"
gds   = "build/flow/results/sky130hd/loure_tical/base/6_final.gds"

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
