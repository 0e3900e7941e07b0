source flow/common/open.tcl
source flow/common/checks.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM supply pins are M4 bars across the macro, reached from the M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo [lrepeat 4 $::env(KEEPOUT)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# SUPPLY PINS
# The pins are cut back to the part of the M6 straps west of the revision B edge,
# so that both revisions have the same supply pins and the top's vias land only
# where both have metal.
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set revision_b_edge [expr {[$core xMin] + round(($::env(CORE_WIDTH) - $::env(EAST_STRIP)) * $units)}]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set segments {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] >= $revision_b_edge} {
        continue
      }
      lappend segments [list [$box getTechLayer] [$box xMin] [$box yMin] \
        [expr {min([$box xMax], $revision_b_edge)}] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
  }
  puts "supply pins: $name has [llength $segments] M6 segments up to x = [expr {double($revision_b_edge) / $units}]"
}

check_supplies
write_db $::env(OUTPUT)
