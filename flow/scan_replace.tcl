# ============================================================================
# scan_replace.tcl   every flop but synchronizer first stages to scan
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

# ----------------------------------------------------------------------------
# Collect flops
# ----------------------------------------------------------------------------

# The scan twin of each kit flop has the same name with an s in front
# (dfrtp_2 to sdfrtp_2, edfxtp_1 to sedfxtp_1).
set flops {}
set synchronizers 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> base]} {
    continue
  }
  # Synchronizer first stages stay plain flops, so that no scan path
  # launches into a register that may go metastable.
  if {[string match *meta_q* [$inst getName]]} {
    incr synchronizers
    continue
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__s$base]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "[$inst getName]: $master_name has no scan twin."
  }
  lappend flops $inst $scan_master
}

# ----------------------------------------------------------------------------
# Replace
# ----------------------------------------------------------------------------

# The scan flop has two more pins, so odb cannot swap the master in place. Each
# flop is rebuilt under its own name with its nets, and SCE joins scan_en. SCD
# stays open until the chains are stitched after the first placement.
foreach {inst scan_master} $flops {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_en_net
}

utl::info FLW 912 "Scan replacement: [expr {[llength $flops] / 2}] flops replaced,\
  $synchronizers synchronizer first stages kept."
