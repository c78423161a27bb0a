# ============================================================================
# scan_cut_chain.tcl   database copy with chain 3 cut
# ============================================================================
#
# SCAN_ODB=<odb> FAULT_ODB=<copy> openroad -exit -no_init scan_cut_chain.tcl

set chain 3
set depth 200

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Flop at the cut
# ----------------------------------------------------------------------------

# Scan input that a net feeds, seen through the buffers of the scan path
proc next_scan_input {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        return $iterm
      }
      if {$pin eq "A" && [regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  utl::error FLW 951 "The scan path ends at [$net getName]."
}

set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
for {set step 0} {$step < $depth} {incr step} {
  set scan_input [next_scan_input $net]
  set net [[[$scan_input getInst] findITerm Q] getNet]
}

# ----------------------------------------------------------------------------
# Cut
# ----------------------------------------------------------------------------

set cut [next_scan_input $net]
$cut disconnect
utl::info FLW 952 "Scan chain $chain cut at [[$cut getInst] getName]/SCD, flop [expr {$depth + 1}]."

write_db $::env(FAULT_ODB)
