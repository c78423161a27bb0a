# ============================================================================
# sram_slew.tcl   SRAM input slew repair on a routed database
# ============================================================================

# SRAM input pins, clocks aside, whose worst slew is over the limit
proc sram_slew_pins_over {limit} {
  set over {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $name in {clk0 clk1} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins [$inst getName]/$name]
      if {[get_property $pin slew_max] > $limit} {
        lappend over $iterm
      }
    }
  }
  return $over
}

# Design-wide limit of the constraints in force, as write_sdc gives it
proc sram_slew_design_limit {} {
  set handle [file tempfile path sram_slew.sdc]
  close $handle
  write_sdc -no_timestamp $path
  set source [open $path]
  set text [read $source]
  close $source
  file delete $path
  if {![regexp -line {^set_max_transition\s+(\S+)\s+\[current_design\]\s*$} $text -> limit]} {
    utl::error FLW 991 "The constraints set no design-wide max transition."
  }
  return $limit
}

# Cells added or resized come back as a list
proc sram_slew_repair {limit {margin 25}} {
  set block [ord::get_db_block]
  set hold_margin 0.1

  # Pins are chosen and repaired against a target under the limit. The
  # repair judges a net it rebuilds by its own Steiner estimate, which reads
  # up to 15% under the global-route estimate here, and on the base the
  # extracted slew came out up to a third over that estimate at single pins.
  set target [expr {$limit * (1.0 - $margin / 100.0)}]

  # Clock cells stay out, so that nothing added can be taken for part of the
  # tree. The setting holds for the rest of the session.
  set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clk*}

  set iterms [sram_slew_pins_over $target]
  if {[llength $iterms] == 0} {
    utl::info FLW 992 "No SRAM input is over $target ns."
    return {}
  }
  set nets {}
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  utl::info FLW 993 "[llength $iterms] SRAM inputs over $target ns, on [llength $nets] nets."

  set design_limit [sram_slew_design_limit]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Hold every other net
  set held {}
  foreach net [$block getNets] {
    if {$net ni $nets && ![$net isSpecial] && ![$net isDoNotTouch]} {
      lappend held $net
      $net setDoNotTouch 1
    }
  }

  # A larger flop is faster from clock to output, which breaks hold on the
  # short scan paths that leave the same flops, so registers keep their size
  # and their nets are buffered instead. The flow marks no register as
  # dont_use, so all of them are released afterwards.
  set registers {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isSequential] && ![$master isBlock]} {
        lappend registers [$master getName]
      }
    }
  }
  if {[llength $registers]} {
    set_dont_use $registers
  }

  # The constraints give no limit for single pins that the repair reads, so
  # the design-wide limit is lowered for the repair and then put back. Only
  # the nets left free can change meanwhile.
  set_max_transition $target [current_design]
  set failed [catch {repair_design} message]
  set_max_transition $design_limit [current_design]

  # Load split off a flop output speeds up the scan path that stays on it,
  # so hold is repaired on the same nets before they are released.
  if {!$failed} {
    set failed [catch {repair_timing -hold -hold_margin $hold_margin} message]
  }

  foreach net $held {
    $net setDoNotTouch 0
  }
  if {[llength $registers]} {
    unset_dont_use $registers
  }
  if {$failed} {
    utl::error FLW 994 "SRAM slew repair stopped: $message"
  }

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [[$inst getMaster] getName] ne [dict get $masters $name]} {
      lappend changed $inst
    }
  }
  utl::info FLW 995 "SRAM slew repair: [llength $changed] cells added or resized."
  return $changed
}

# A buffer beside each SRAM input pin whose net's driver is more than
# far_um away (Manhattan, pin to driver), placed 6 um out from the pin's
# macro face, so that the long wire ends in a buffer input and the pin is
# driven over a few microns. The repair above judges such nets by an
# estimate that read under the extraction: in run 32 the nets to the
# averager SRAMs' north faces, which run round a macro from its far
# corner, came out at 0.53 ns at ss with 25% and 40% margins. Nets held
# dont_touch are left alone. The count comes back.
proc sram_pin_buffers {far_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far [expr {$far_um * $dbu}]
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set mbox [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $name in {clk0 clk1} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[$net isDoNotTouch]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [$driver getAvgXY] ok dx dy
      set pbox [$iterm getBBox]
      set px [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
      set py [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
      if {abs($px - $dx) + abs($py - $dy) <= $far} {
        continue
      }
      # Out from the face that the pin lies on
      set off [expr {6 * $dbu}]
      set bx $px
      set by $py
      if {$py >= [$mbox yMax] - 2 * $dbu} {
        set by [expr {[$mbox yMax] + $off}]
      } elseif {$py <= [$mbox yMin] + 2 * $dbu} {
        set by [expr {[$mbox yMin] - $off}]
      } elseif {$px >= [$mbox xMax] - 2 * $dbu} {
        set bx [expr {[$mbox xMax] + $off}]
      } else {
        set bx [expr {[$mbox xMin] - $off}]
      }
      set pin [get_pins [$inst getName]/$name]
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $pin \
        -location [list [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]] \
        -buffer_name sram_pin_buffer_$added -net_name sram_pin_buffer_${added}_net
      incr added
    }
  }
  return $added
}
