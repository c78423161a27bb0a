# ============================================================================
# spare_fix.tcl   placement improvement, then fix the spare cells
# ============================================================================

# The stock improvement pass runs with ENABLE_DPO = 0 and is repeated here,
# followed by a second legalization, because in run 30 it left two tie cells
# one site apart, inside their padding, and the stock step then stopped. It
# keeps the stock displacement bound, without which it moved an SRAM capture
# register 432 um from its slot.
improve_placement -max_displacement $::env(DPO_MAX_DISPLACEMENT)
detailed_placement
optimize_mirroring
utl::info FLW 974 "Placement violations [check_placement -verbose]."

set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
utl::info FLW 973 "$fixed spare cells fixed at their legal places."

source [file join [file dirname [info script]] report_place.tcl]
