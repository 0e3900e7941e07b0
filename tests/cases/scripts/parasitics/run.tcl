# Parasitics of a changed database (flow/oland_oct/parasitics.tcl) on three
# buffers in a row, u2 placed 45 um from u1 and 5 um from u3. before.spef
# gives n1 0.5 fF and n2 3.0 fF of wire. With n1 changed, n1 must take its
# placement estimate and n2 must keep its extracted wire. CASE=no_units reads
# an extracted file without a capacitance unit, and CASE=bad_estimate an
# estimated file with an unparsed line; both must stop with an error.
set here tests/cases/scripts/parasitics
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $here/chain.v
link_design chain
initialize_floorplan -die_area {0 0 70 20} -core_area {2 2 68 18} -site asap7sc7p5t
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach {name x} {u1 5 u2 50 u3 55} {
  set inst [$block findInst $name]
  $inst setLocation [expr {$x * $units}] [expr {round(2.16 * $units)}]
  $inst setPlacementStatus PLACED
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/oland_oct/parasitics.tcl
set ::env(CORNERS) {slow fast}
proc reader {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner [string map [list CORNER $corner] $spef]
  }
}
proc wire_cap {net} {
  set values [lmap corner {slow fast} {
    expr {[[get_nets $net] wire_capacitance [sta::find_scene $corner] max] * 1e15}
  }]
  if {abs([lindex $values 0] - [lindex $values 1]) > 1e-6} {
    error "$net has different wires at the two corners: $values"
  }
  return [lindex $values 0]
}
file delete -force $::env(WORK)
file mkdir $::env(WORK)
set kept $::env(WORK)/kept.spef
switch $::env(CASE) {
  good {
    read_changed_parasitics $here/before.spef $kept [dict create n1 1] reader
    set n1 [wire_cap n1]
    set n2 [wire_cap n2]
    puts "n1 wire $n1 fF, n2 wire $n2 fF, $::spef_skipped left out, $::spef_estimated estimated"
    # 45 um at the kit's 0.173 fF/um of signal wire is 7.8 fF.
    if {$n1 < 5.0 || $n1 > 12.0} {
      error "n1 should take its placement estimate of about 7.8 fF, not $n1 fF"
    }
    if {abs($n2 - 3.0) > 0.001} {
      error "n2 should keep its extracted 3.0 fF, not $n2 fF"
    }
    if {$::spef_skipped != 1 || $::spef_estimated != 1} {
      error "one net should be left out and one estimated"
    }
  }
  no_units {
    read_changed_parasitics $here/no_units.spef $kept [dict create n1 1] reader
  }
  bad_estimate {
    partial_spef $here/before.spef $kept [dict create n1 1]
    append_estimates $here/estimated_bad.spef $kept [dict create n1 1]
  }
  default {
    error "unknown CASE $::env(CASE)"
  }
}
puts "parasitics case $::env(CASE) done"
