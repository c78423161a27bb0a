# ============================================================================
# pre_resize.tcl   release pin cells, buffer long nets
# ============================================================================

# The capture registers and ties were fixed at the SRAM pins for global
# placement only. The resizer may now size them, and legalization keeps them
# within a few sites of their slots.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [regexp {sdfxtp|conb} [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 964 "$released SRAM pin cells released for resizing."

# ----------------------------------------------------------------------------
# Long nets
# ----------------------------------------------------------------------------

# A met3 run of 270 um into one flop input reaches the side-area ratio that
# the driver's diffusion allows (about 2,760 for 0.16 um2 of gate), and met1
# or met2 runs reach it at 600 um. Nets are cut every 400 um, so that most
# nets pass without diodes and slew at ss_100C_1v60 stays near 0.8 ns.
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_design -max_wire_length $::env(LOURE_MAX_WIRE_LENGTH) \
  -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
