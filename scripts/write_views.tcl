# ============================================================================
# write_views.tcl   hand-off views of the routed block at one corner
# ============================================================================
#
# VIEWS_ODB=<odb> VIEWS_CORNER=<corner> VIEWS_MODE=<func|shift> VIEWS_SPEF=<spef>
#   VIEWS_OUT=<folder> openroad -exit -no_init write_views.tcl
# func writes the Liberty model of the corner, and at the typical corner also
# the LEF, the netlist and the SDC; shift writes its SDC alone.

set project [file normalize [file join [file dirname [info script]] ..]]
set corner  $::env(VIEWS_CORNER)
set mode    $::env(VIEWS_MODE)
set out     $::env(VIEWS_OUT)
set kit     $project/build/flow/kit
set cells   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

file mkdir $out

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

# One corner a session, so that no view mixes the delays of two corners.
set srams [glob -nocomplain $kit/sky130_sram_*_TT_1p8V_25C.lib]
if {[llength $srams] != 2} {
  utl::error FLW 961 "SRAM views missing under $kit."
}
foreach lib [concat $cells/sky130_fd_sc_hd__$corner.lib $srams] {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

set ::clock_tree_built 1
set ::env(LOURE_CONSTRAINTS) $project/constraints
read_sdc $project/constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

if {$mode eq "shift"} {
  write_sdc -no_timestamp $out/loure_tical_shift.sdc
  exit
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# The model would count the drivers of the constraints into every input arc,
# which the chip's own drivers replace, so the inputs are driven ideally here.
set_drive 0 [all_inputs]
write_timing_model -library_name loure_tical_$corner $out/loure_tical_$corner.lib

if {$corner ne "tt_025C_1v80"} {
  exit
}

# ----------------------------------------------------------------------------
# LEF, netlist and constraints
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $out/loure_tical.lef
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_1} \
  $out/loure_tical.v
write_sdc -no_timestamp $out/loure_tical_func.sdc
