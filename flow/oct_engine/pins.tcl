source flow/common/open.tcl

set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]
set die_top [expr {double([$die yMax]) / $units}]

# Ports whose names match a pattern, bus bits from the highest down.
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {[llength $names] == 0} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary -decreasing $names]
}

# WEST EDGE
# Load, occupancy, clocks, resets and test control, listed north to south. They
# stay above the bank row, where the sequencer and emitter sit in both revisions.
set west {}
foreach pattern {ld_valid ld_data* ld_last ld_ready ld_done
                 clk rst_n scan_en test_mode ring_clk ring_rst_n
                 oc_ready oc_valid oc_data* oc_last} {
  lappend west {*}[ports $pattern]
}
set bank_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
  }
}
set west_top [expr {$core_top - 2.0}]
set west_bottom [expr {double($bank_top) / $units + 2.0}]
set west_step [expr {($west_top - $west_bottom) / ([llength $west] - 1)}]
set y $west_top
foreach name $west {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.192 0.024} -force_to_die_boundary
  set y [expr {$y - $west_step}]
}

# NORTH AND SOUTH EDGES
# The ring and scan chains run straight through the engine column, so each
# south pin lies under its north partner. All of them stay within the western
# third of the revision B edge, west of the bank row.
set north [concat [ports ring_out_valid] [ports ring_out_data*] [ports scan_out*]]
set south [concat [ports ring_in_valid] [ports ring_in_data*] [ports scan_in*]]
set x [expr {$core_left + 1.0}]
foreach north_name $north south_name $south {
  place_pin -pin_name $north_name -layer M5 -location [list $x $die_top] -pin_size {0.024 0.192} -force_to_die_boundary
  place_pin -pin_name $south_name -layer M5 -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
  set x [expr {$x + 0.576}]
}

# COMPLETENESS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place"
  }
}

write_db $::env(OUTPUT)
