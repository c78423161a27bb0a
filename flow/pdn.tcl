# ============================================================================
# pdn.tcl   core grid, SRAM rings joined to met5
# ============================================================================

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VPWR$}  -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$}  -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The met5 straps follow the chip grid's width and pitch and carry the block's
# supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.60 -pitch 27.20 -offset 13.60
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# Each SRAM ring has vertical met4 sides, which take vias from every met5
# strap that crosses the macro.

# The template row starts 0.98 um above a VSS strap. At a 2 um halo the south
# strip's met4 straps end partly under that strap, where no via fits
# (PDN-0110), and at 5 um they stop short of it.
define_pdn_grid -name sram_south -voltage_domains CORE -macro \
  -cells sky130_sram_2kbyte_1rw1r_32x512_8 -orient R0 \
  -halo {2.0 5.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_south -layers {met4 met5}

# The averager row ends 0.98 um below a VSS strap, which the north strip's
# straps cross and take a via from at a 1 um halo. On the mirrored row that is
# the second value. The ends of A3's vccd1 sides lie 0.46 and 0.16 um under a
# VDD strap, and the four PDN-0110 warnings there can stay, because each side
# takes 14 vias from the straps in between.
define_pdn_grid -name sram_north -voltage_domains CORE -macro \
  -cells sky130_sram_2kbyte_1rw1r_32x512_8 -orient MX \
  -halo {2.0 1.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_north -layers {met4 met5}

# History SRAM
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
