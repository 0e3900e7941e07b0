source flow/common/open.tcl
source flow/common/checks.tcl
source flow/oland_oct/checks.tcl
source flow/oland_oct/constraints.tcl
check_constrained
check_unconstrained_outputs

# ENGINE COLUMN
# The spine takes the west SPINE_WIDTH of the core. The engines stand east of it,
# engine 0 at the south, on the 0.432 um by 2.16 um grid where sites, rows and
# the M4 and M5 tracks meet. Each channel takes the nearest grid step that keeps
# it within 10 um.
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

set engine [[ord::get_db] findMaster oct_engine]
set engine_width [ord::dbu_to_microns [$engine getWidth]]
set engine_height [ord::dbu_to_microns [$engine getHeight]]
set margin $::env(DIE_MARGIN)
set spine_west $margin
set spine_east [expr {$margin + $::env(SPINE_WIDTH)}]
set halo $::env(KEEPOUT)
set engine_x [snap_up [expr {$spine_east + $halo}] 0.432]
set channels {5 5 10 5 5}
set slots {}
set y [snap_up [expr {$margin + 5.0}] 2.16]
for {set index 0} {$index < 6} {incr index} {
  lappend slots [list [format %.3f $engine_x] [format %.3f $y]]
  if {$index < 5} {
    set top [expr {$y + $engine_height}]
    set y [expr {round(($top + [lindex $channels $index]) / 2.16) * 2.16}]
    if {$y - $top > 10.0} {
      set y [expr {$y - 2.16}]
    }
  }
}

# OUTLINE
# The outline follows the engine: the column and its keep-out east of the
# spine, and a north channel like the south one. Revision B gives up a strip
# along the east edge, which a revision B engine already lacks; a fixed outline
# loses it here. Everything else is measured from the south-west corner, so
# west, south and north pins keep their places.
if {$::env(OUTLINE) eq "auto"} {
  set width [format %.3f [expr {$engine_x + $engine_width + $halo + $margin}]]
  set height [format %.3f [expr {[snap_up [expr {$y + $engine_height + 5.0}] 2.16] + $margin}]]
} else {
  lassign $::env(OUTLINE) width height
  if {$::env(REVISION) eq "B"} {
    set width [expr {$width - $::env(EAST_STRIP)}]
  }
}
set east_room [expr {$width - $margin - $engine_x - $engine_width}]
set north_room [expr {$height - $margin - $y - $engine_height}]
if {$east_room < $halo - 0.001 || $north_room < 4.0} {
  error "floorplan: the outline $width x $height leaves $east_room um east and $north_room um north of the engines"
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
puts "floorplan: outline $width x $height um"

# SYNTHESIS BUFFERS
remove_buffers

set middle_channel [list [expr {[lindex $slots 2 1] + $engine_height}] [lindex $slots 3 1]]
odb::dbStringProperty_create $block engine_slots $slots
odb::dbStringProperty_create $block spine [list $spine_west $spine_east]
set middle_channel [list [format %.3f [lindex $middle_channel 0]] [format %.3f [lindex $middle_channel 1]]]
odb::dbStringProperty_create $block middle_channel $middle_channel
puts "floorplan: engine $engine_width x $engine_height um, slots $slots"
puts "floorplan: spine $spine_west to $spine_east um, middle channel $middle_channel um"
puts [format "floorplan: %.3f um east of the engines, %.3f um north of them" $east_room $north_room]

# CLOCK TAPS
# clk and ring_clk enter on the west edge at mid-height, on an M4 track. Each
# tap below gets the same insertion delay, so the trunk to a near tap is padded
# to the length of the farthest one. The tree is built on this plan after
# placement.
proc pin_center {master name} {
  set pin [lindex [[$master findMTerm $name] getMPins] 0]
  set box [lindex [$pin getGeometry] 0]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set entry [list 0 [expr {0.012 + round(($height / 2.0 - 0.012) / 0.048) * 0.048}]]
set spine_middle [expr {($spine_west + $spine_east) / 2.0}]
set taps {}
foreach clock {clk ring_clk} {
  lassign [pin_center $engine $clock] pin_x pin_y
  for {set index 0} {$index < 6} {incr index} {
    lassign [lindex $slots $index] slot_x slot_y
    lappend taps [list $clock u_engine$index [expr {$slot_x + $pin_x}] [expr {$slot_y + $pin_y}]]
  }
}
proc channel_middle {slots height index} {
  return [expr {([lindex $slots $index 1] + $height + [lindex $slots [expr {$index + 1}] 1]) / 2.0}]
}

set south_group [expr {[lindex $slots 0 1] + $engine_height / 2.0}]
lappend taps [list clk spine_south $spine_middle $south_group]
lappend taps [list clk spine_stage12 $spine_middle [channel_middle $slots $engine_height 1]]
lappend taps [list clk spine_middle $spine_middle [channel_middle $slots $engine_height 2]]
lappend taps [list clk spine_stage34 $spine_middle [channel_middle $slots $engine_height 3]]
lappend taps [list ring_clk spine_south $spine_middle $south_group]

set plan {}
foreach clock {clk ring_clk} {
  set longest 0
  foreach tap $taps {
    lassign $tap tap_clock name x y
    if {$tap_clock eq $clock} {
      set longest [expr {max($longest, $x + abs($y - [lindex $entry 1]))}]
    }
  }
  foreach tap $taps {
    lassign $tap tap_clock name x y
    if {$tap_clock eq $clock} {
      set length [expr {$x + abs($y - [lindex $entry 1])}]
      set padding [expr {$longest - $length}]
      lappend plan [list $clock $name [format %.3f $x] [format %.3f $y] [format %.1f $length] [format %.1f $padding]]
      puts [format "clock tap %-8s %-14s at (%8.3f, %8.3f)  trunk %6.1f um  padding %6.1f um" $clock $name $x $y $length $padding]
    }
  }
}
odb::dbStringProperty_create $block clock_entry $entry
odb::dbStringProperty_create $block clock_taps $plan

report_design_area
write_db $::env(OUTPUT)
