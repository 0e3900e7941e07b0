source flow/common/open.tcl
source flow/common/checks.tcl
source flow/oland_oct/checks.tcl

# ENGINE COLUMN
# The engines go into the floorplan's slots from south to north in name order,
# unmirrored, so that every engine's west pins face the spine.
set slots [[odb::dbStringProperty_find $block engine_slots] getValue]
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend engines [list [$inst getName] $inst]
  }
}
set engines [lsort -dictionary -index 0 $engines]
if {[llength $engines] != [llength $slots]} {
  error "macros: [llength $engines] engines for [llength $slots] slots"
}
foreach engine $engines slot $slots {
  lassign $engine name inst
  lassign $slot x y
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts "macros: $name at ($x, $y)"
}
check_macros $::env(KEEPOUT)
check_engine_grid

write_db $::env(OUTPUT)
