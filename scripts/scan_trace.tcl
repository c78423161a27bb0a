# ============================================================================
# scan_trace.tcl   scan chains traced in a database, netlist written
# ============================================================================
#
# SCAN_ODB=<odb> SCAN_OUT=<folder> openroad -exit -no_init scan_trace.tcl

set odb_file $::env(SCAN_ODB)
set out      $::env(SCAN_OUT)
set chains   8

read_db $odb_file
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Spare flops lie on no chain by design and are counted apart.
set scan_flops  {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } else {
    lappend scan_flops $inst
  }
}
set chain_of [dict create]

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

# Buffers that repair and hold fixing may place in a scan path. Any other cell
# between two scan flops ends the trace.
proc is_buffer {inst} {
  regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} \
    [[$inst getMaster] getName]
}

# Scan inputs and scan_out ports that a net reaches through buffers
proc scan_loads {net} {
  set targets {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        lappend targets port [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend targets flop $inst
      } elseif {$pin eq "A" && [is_buffer $inst]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return $targets
}

# Driver of a net seen back through buffers: a scan flop, a port or neither
proc scan_driver {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "Q" && [$inst findITerm SCD] ne "NULL"} {
        return [list flop $inst]
      }
      if {[is_buffer $inst]} {
        set next [[$inst findITerm A] getNet]
      } else {
        return [list cell $inst]
      }
    }
    set net $next
  }
  return [list none ""]
}

proc claim {inst chain} {
  global chain_of
  set name [$inst getName]
  if {[dict exists $chain_of $name]} {
    puts "SCAN trace: $name is reached twice, on chain [dict get $chain_of $name] and on chain $chain"
    return 0
  }
  dict set chain_of $name $chain
  return 1
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# A chain is followed from scan_in to scan_out. Where it breaks, it is also
# followed back from scan_out, so that the shift still runs over the length
# that both parts give and shows the break.
set lengths {}
set traced  {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in  "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set length 0
  set complete 0
  set net [[$block findBTerm $scan_in] getNet]
  set where $scan_in

  while {$net ne "NULL"} {
    set targets [scan_loads $net]
    if {[llength $targets] != 2} {
      set count [expr {[llength $targets] / 2}]
      puts "SCAN trace: chain $chain breaks after $where, which reaches $count scan inputs"
      break
    }
    lassign $targets kind target
    if {$kind eq "port"} {
      if {$target eq $scan_out} {
        set complete 1
      } else {
        puts "SCAN trace: chain $chain reaches $target after $where"
      }
      break
    }
    if {![claim $target $chain]} {
      break
    }
    incr length
    set where [$target getName]
    set net [[$target findITerm Q] getNet]
  }
  if {$net eq "NULL"} {
    puts "SCAN trace: chain $chain breaks after $where, which drives no net"
  }

  if {!$complete} {
    set net [[$block findBTerm $scan_out] getNet]
    while {1} {
      lassign [scan_driver $net] kind source
      if {$kind ne "flop" || ![claim $source $chain]} {
        break
      }
      incr length
      set net [[$source findITerm SCD] getNet]
    }
  }

  lappend lengths $length
  lappend traced  $complete
  puts "SCAN trace: chain $chain has $length flops, [expr {$complete ? "complete" : "broken"}]"
}

set unchained {}
foreach inst $scan_flops {
  if {![dict exists $chain_of [$inst getName]]} {
    lappend unchained [$inst getName]
  }
}
set chained [expr {[llength $scan_flops] - [llength $unchained]}]
foreach name [lrange $unchained 0 9] {
  puts "SCAN trace: $name lies on no chain"
}
puts "SCAN trace: [llength $scan_flops] scan flops, $chained on exactly one chain"
puts "SCAN trace: $spare_flops spare flops (spare_*) left out"

# ----------------------------------------------------------------------------
# Chain table for the testbench
# ----------------------------------------------------------------------------

set file [open $out/scan_chains.svh w]
puts $file "localparam int CHAINS                = $chains;"
puts $file "localparam int LENGTH \[CHAINS\]       = '{[join $lengths {, }]};"
puts $file "localparam bit TRACED \[CHAINS\]       = '{[join $traced {, }]};"
puts $file "localparam int SCAN_FLOPS            = [llength $scan_flops];"
puts $file "localparam int CHAINED_FLOPS         = $chained;"
close $file

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Tap, fill and decap cells have supply pins only and are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/netlist.v
