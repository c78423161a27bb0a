# ============================================================================
# patch_timing.tcl   worst paths through the functional patch at one corner
# ============================================================================
#
# PATCH_ODB=<routed odb> PATCH_SPEF=<spef> PATCH_SDC=<sdc> PATCH_CORNER=<corner>
# PATCH_CELLS=<patch cell names> PATCH_ENDPOINTS=<changed register inputs>
# PATCH_OUT=<folder> openroad -exit -no_init patch_timing.tcl
#
# Reads the routed database with the sign-off run's parasitics at one corner
# and reports the worst setup and hold paths that end at the patch: the D and
# DE pins of its new registers and the changed register inputs. It also
# reports the worst paths that start at the new registers. A missing file or
# a set of endpoints without a path fails.

set project [file normalize [file join [file dirname [info script]] ..]]
set corner  $::env(PATCH_CORNER)
set kit     $project/build/flow/kit
set cells   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set out     $::env(PATCH_OUT)

proc fail {text} {
  puts "PATCHTIME FAIL $::corner: $text"
  exit 1
}

proc read_names {path} {
  if {![file exists $path]} {
    fail "$path missing"
  }
  set source [open $path]
  set names [split [string trim [read $source]] \n]
  close $source
  return $names
}

set srams [glob -nocomplain $kit/sky130_sram_*_TT_1p8V_25C.lib]
if {[llength $srams] != 2} {
  fail "[llength $srams] SRAM views under $kit, 2 expected"
}
foreach path [list $::env(PATCH_ODB) $::env(PATCH_SPEF) $::env(PATCH_SDC) $cells/sky130_fd_sc_hd__$corner.lib] {
  if {![file exists $path]} {
    fail "$path missing"
  }
}
foreach lib [concat $cells/sky130_fd_sc_hd__$corner.lib $srams] {
  read_liberty $lib
}
read_db $::env(PATCH_ODB)
read_spef $::env(PATCH_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATCH_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATCH_SPEF)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Endpoints and start points of the patch
# ----------------------------------------------------------------------------

set ends {}
set starts {}
set found 0
foreach name [read_names $::env(PATCH_CELLS)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "patch cell $name not in the database"
  }
  incr found
  if {[[$inst getMaster] isSequential]} {
    foreach pin {D DE} {
      if {[$inst findITerm $pin] ne "NULL"} {
        lappend ends [get_pins "$name/$pin"]
      }
    }
    lappend starts [get_pins "$name/CLK"]
  }
}
foreach name [read_names $::env(PATCH_ENDPOINTS)] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "changed register input $name not in the database"
  }
  lappend ends $pin
}
if {[llength $ends] == 0 || [llength $starts] == 0} {
  fail "no endpoints or start points"
}

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    fail "no path $args"
  }
  set slack ""
  set where ""
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set where "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
  }
  return [format "%+.3f ns over %d paths, worst %s" $slack [llength $paths] $where]
}

puts "PATCHTIME $corner cells $found, endpoints [llength $ends], new registers [llength $starts]"
puts "PATCHTIME $corner setup into the patch [worst -to $ends -path_delay max]"
puts "PATCHTIME $corner hold  into the patch [worst -to $ends -path_delay min]"
puts "PATCHTIME $corner setup from the new registers [worst -from $starts -path_delay max]"
puts "PATCHTIME $corner hold  from the new registers [worst -from $starts -path_delay min]"

file mkdir $out
report_checks -path_delay max -to $ends -group_path_count 3 -fields {slew cap fanout} -digits 3 \
  > $out/patch_setup_$corner.rpt
report_checks -path_delay min -to $ends -group_path_count 3 -fields {slew cap fanout} -digits 3 \
  > $out/patch_hold_$corner.rpt
report_checks -path_delay max -from $starts -group_path_count 3 -fields {slew cap fanout} -digits 3 \
  > $out/patch_from_setup_$corner.rpt
puts "PATCHTIME $corner reports in $out"
