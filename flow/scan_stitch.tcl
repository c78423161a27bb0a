# ============================================================================
# scan_stitch.tcl   eight scan chains ordered by placement
# ============================================================================

set block [ord::get_db_block]

set smp_chains 7
set ctl_chain  7

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------

# Follow the clock net back through buffers, inverters and clock gates to the
# clock port that drives it.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set cell [$driver getInst]
      foreach pin {CLK A} {
        set input [$cell findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

set by_clock [dict create smp_clk {} ctl_clk {}]
foreach inst [$block getInsts] {
  set scan_in_pin [$inst findITerm SCD]
  if {$scan_in_pin eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $by_clock $port]} {
    utl::error FLW 931 "[$inst getName]: clock traced to '$port', not to smp_clk or ctl_clk."
  }
  lassign [$inst getLocation] x y
  dict lappend by_clock $port [list $x $y $inst]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# A chain runs north through the west half of its flops and back south
# through the east half, so that both ends lie near the south pins.
proc loop_order {flops} {
  set by_x  [lsort -integer -index 0 $flops]
  set half  [expr {[llength $by_x] / 2}]
  set up    [lsort -integer -increasing -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set down  [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
  return [lmap flop [concat $up $down] {lindex $flop 2}]
}

# The sample-clock flops are cut into vertical stripes of equal count, one for
# each chain, which balances the chain lengths to one flop.
set chains {}
set smp_flops [lsort -integer -index 0 [dict get $by_clock smp_clk]]
set total [llength $smp_flops]
for {set chain 0} {$chain < $smp_chains} {incr chain} {
  set first [expr {($chain * $total) / $smp_chains}]
  set last  [expr {(($chain + 1) * $total) / $smp_chains - 1}]
  dict set chains $chain [loop_order [lrange $smp_flops $first $last]]
}
dict set chains $ctl_chain [loop_order [dict get $by_clock ctl_clk]]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# The RTL ties the scan outputs low. The tie leaves the port, and a tie cell
# that drives nothing more is removed.
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      set ties {}
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbNet_destroy $old
        foreach tie $ties {
          set used 0
          foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
              set used 1
            }
          }
          if {!$used} {
            odb::dbInst_destroy $tie
          }
        }
      }
    }
  }
  $bterm connect $net
}

dict for {chain flops} $chains {
  if {![llength $flops]} {
    utl::error FLW 932 "Scan chain $chain has no flops."
  }
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop]
  }
  drive_port "scan_out\[$chain\]" $previous
  utl::info FLW 933 "Scan chain $chain: [llength $flops] flops."
}
