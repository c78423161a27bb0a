# ============================================================================
# clock_trunk.tcl   smp_clk trunk from the south pin to the core centre
# ============================================================================

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Trunk line
# ----------------------------------------------------------------------------

set port [$block findBTerm smp_clk]
set pin_box [$port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]

set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# The trunk runs straight north from the pin, so each buffer must clear every
# macro and its halo on that line.
proc clear_of_macros {x y} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set halo  10.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] / double($dbu) - $halo && $x < [$box xMax] / double($dbu) + $halo &&
        $y > [$box yMin] / double($dbu) - $halo && $y < [$box yMax] / double($dbu) + $halo} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The port buffer sits at the pin and drives about 1,000 um of met3 and met4
# to the core centre, where the clock gates and the root buffer of the main
# tree stand side by side. The wire adds little delay beside a buffer stage,
# and every stage spent on the trunk is missing from the 3.5 ns insertion.
set port_y [expr {$core_y0 + 5.0}]
set created [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [[$port getNet] getName] \
  -location [list $pin_x $port_y] -buffer_name smp_clk_port -net_name smp_clk_trunk]
set port_buffer [$block findInst [get_full_name $created]]
$port_buffer rename smp_clk_port
set trunk [[$port_buffer findITerm X] getNet]

foreach point [list [list $pin_x $port_y] [list $pin_x $centre_y] [list [expr {$pin_x - 40.0}] $centre_y] [list [expr {$pin_x + 20.0}] $centre_y]] {
  if {![clear_of_macros {*}$point]} {
    utl::error FLW 941 "Clock trunk point $point falls on a macro."
  }
}

# ----------------------------------------------------------------------------
# Clock gates at the trunk end
# ----------------------------------------------------------------------------

# The gates of the averager and the estimator move to the trunk end, so that
# each gated tree starts level with the main tree.
set gates {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set offset 0.0
foreach gate $gates {
  $gate setLocation [expr {int(($pin_x - 20.0 - $offset) * $dbu)}] [expr {int($centre_y * $dbu)}]
  set offset [expr {$offset + 15.0}]
}

# ----------------------------------------------------------------------------
# Root of the main tree
# ----------------------------------------------------------------------------

# The tree builder skips a net that any clock buffer already drives
# (CTS-0105), so the root is a plain buffer, sized for its short net.
set tree_loads {}
foreach iterm [$trunk getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact $gates [$iterm getInst]] < 0} {
    lappend tree_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set created [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [$trunk getName] \
  -load_pins $tree_loads -location [list [expr {$pin_x + 20.0}] $centre_y] \
  -buffer_name smp_clk_root -net_name smp_clk_tree]
set root [$block findInst [get_full_name $created]]
$root rename smp_clk_root

# The resizer appends a number to each new name.
[[$port_buffer findITerm X] getNet] rename smp_clk_trunk
[[$root findITerm X] getNet] rename smp_clk_tree
utl::info FLW 942 "smp_clk trunk from ($pin_x, $port_y) to ($pin_x, $centre_y), [llength $gates] clock gates and [llength $tree_loads] tree loads at its end."

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Only the listed nets get trees, so the trunk is not buffered again. The
# gated nets and the control clock get trees of their own. Clusters of up to
# 50 sinks within 200 um save a level of the main tree.
set tree_nets [list smp_clk_tree [[[$block findBTerm ctl_clk] getNet] getName]]
foreach gate $gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 50 -sink_clustering_max_diameter 200]
