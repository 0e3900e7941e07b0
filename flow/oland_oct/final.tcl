source flow/common/open.tcl
source flow/common/checks.tcl
source flow/oland_oct/checks.tcl

# FILL
# Every free site of every row is filled, so that wells and rails run unbroken
# between taps. Decap cells are left out, since after routing they can break
# spacing to the wires. The filler placer wants fillers of each threshold
# implant that the placed cells carry, so the RVT fillers count where the hold
# stage loaded the RVT library; FILL_CELLS names both, and only the loaded
# ones are given.
set fillers {}
foreach name $::env(FILL_CELLS) {
  if {[[ord::get_db] findMaster $name] ne "NULL"} {
    lappend fillers $name
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies
check_macros $::env(KEEPOUT)
check_sensor_tracks

# SUPPLY PINS
# Revision A keeps as pins only the M9 straps that revision B also has, west
# of revision B's east core edge, so that the supply pins of the two revisions
# are the same. The straps in the strip stay in the grid.
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
if {$::env(REVISION) eq "A"} {
  set edge [expr {[$core xMax] - round($::env(EAST_STRIP) * $units)}]
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set kept {}
    set dropped 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] < $edge && [$box xMax] > $edge} {
          error "a $name pin shape straddles revision B's core edge at x = [expr {double($edge) / $units}] um"
        }
        if {[$box xMax] <= $edge} {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          incr dropped
        }
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $kept {
      odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus FIRM
    puts "supply pins: $name keeps [llength $kept] M9 straps west of x = [expr {double($edge) / $units}] um, $dropped dropped"
  }
}

# MESH RESISTANCE
# The platform gives M8 and M9 no resistance, which stops any drop analysis on
# the mesh. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# DATABASE, DEF AND NETLIST
# The database and the DEF are written before any extraction, which would drop
# the router's patches.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_db $::env(OUTPUT)
write_def $::env(DEF)
write_verilog -remove_cells $physical $::env(NETLIST)
report_design_area
