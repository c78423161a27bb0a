# ============================================================================
# flop_clock_open.tcl   database copy with one design flop unclocked
# ============================================================================
#
# SPARE_ODB=<odb> FAULT_ODB=<copy> openroad -exit -no_init flop_clock_open.tcl

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]

# The first design flop on a clock net whose name needs no escape, so that
# the fault target can find it in the check's report as it stands
set flop ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || [string first "\\" $name] >= 0 ||
      ![regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  utl::error FLW 958 "No clocked design flop in [file tail $::env(SPARE_ODB)]."
}

$clock disconnect
utl::info FLW 959 "Clock of [$flop getName] disconnected."

write_db $::env(FAULT_ODB)
