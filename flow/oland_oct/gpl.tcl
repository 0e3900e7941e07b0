source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/timing.tcl
source flow/oland_oct/checks.tcl
source flow/oland_oct/constraints.tcl
check_constrained
check_unconstrained_outputs

set spine [[odb::dbStringProperty_find $block spine] getValue]
set middle_channel [[odb::dbStringProperty_find $block middle_channel] getValue]

# Fences the cells under the named top-level instances into a box across the
# spine, either growing north from a height or centred on it. The box is tall
# enough to hold them at FENCE_DENSITY. The box is inclusive, because an
# exclusive box pushed every cell that talks to the group into a band along
# its edge, where global routing overflowed on M2 and M3 across the whole
# spine. A name that matches no cell stops the flow.
proc fence {name instances spine anchor y} {
  set block [ord::get_db_block]
  set members {}
  set area 0
  foreach instance $instances {
    set found 0
    foreach inst [$block getInsts] {
      if {[string match $instance.* [$inst getName]]} {
        lappend members $inst
        set area [expr {$area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
        incr found
      }
    }
    if {$found == 0} {
      error "fence $name: no cell under $instance"
    }
  }
  lassign $spine west east
  set height [expr {max(10.0, ceil($area / ($east - $west) / $::env(FENCE_DENSITY) / 2.16) * 2.16)}]
  switch $anchor {
    north {set box [list $west $y $east [expr {$y + $height}]]}
    middle {set box [list $west [expr {$y - $height / 2}] $east [expr {$y + $height / 2}]]}
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "fence %s: %d cells, %.1f um2, in (%.2f %.2f) to (%.2f %.2f)" $name [llength $members] $area {*}$box]
}

# SPINE FENCES
# The point stream enters at the south end, where the input skid buffer, the
# voxelizer, the dealer and the ring node with its registers sit. The merger
# sits at mid-height beside the channel that carries its output bus east.
set core_south [ord::dbu_to_microns [[$block getCoreArea] yMin]]
fence spine_south {u_point_input u_voxelizer u_dealer u_registers} $spine north $core_south
lassign $middle_channel channel_south channel_north
fence spine_middle {u_merger} $spine middle [expr {($channel_south + $channel_north) / 2.0}]

# GLOBAL PLACEMENT
# A site of padding on each side of a cell keeps pin access open in the spine.
set cells_before [llength [$block getInsts]]
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# PORT BUFFERS AND ELECTRICAL REPAIR
# Case analysis hides the scan enable and test mode nets from buffer_ports and
# repair_design, so both are released for the repair and held again after it.
estimate_parasitics -placement
set test_control [get_ports {scan_en test_mode}]
unset_case_analysis $test_control
set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
buffer_ports
repair_design
set_case_analysis [expr {$::env(SIGNOFF_MODE) eq "shift"}] $test_control
global_connect
puts "repair: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# NEW CELLS IN THE FENCES
# The detailed placer keeps cells outside a group out of its box. So every cell
# that the repair put inside a box, or at the pins along the die edge below it,
# joins that group. Left outside, the south group's input buffers went north of
# the box, and their wires from the pins and back to the skid buffer made a
# band that the detailed router could not clear.
set edge_margin [expr {[[$block getCoreArea] yMin] - [[$block getDieArea] yMin]}]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set group [$block findGroup [$region getName]]
  set joined 0
  foreach inst [$block getInsts] {
    if {[dict exists $names_before [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y < [$box yMax] && $y >= [$box yMin] - $edge_margin} {
      $group addInst $inst
      incr joined
    }
  }
  puts "fence [$region getName]: $joined repair cells joined"
}

# CHECKS
check_macros $::env(KEEPOUT)
check_engine_grid
check_supplies -floorplanning
check_constrained
check_unconstrained_outputs
report_placed_timing 3_gpl

write_db $::env(OUTPUT)
