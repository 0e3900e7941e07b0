source flow/common/open.tcl
source flow/common/checks.tcl
source flow/oland_oct/checks.tcl

# SENSOR BUS TRACKS
# The chip reserves every third M7 track over the whole outline, counted from
# the first track at the west edge.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rows, and M5 and M6 feed them in the spine and channels.
# M6 runs at 3.24 um so that every channel, 4.32 um at the least, holds a pair.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 3.24 -offset 0.5

# M7 carries single-width straps, VSS and then VDD, on the two tracks of a group
# of three that the sensor bus leaves free. The pitch is 84 tracks, because at
# 168 the thin straps between the M8 crossings and the engines' M6 pins carried
# most of the static drop. pdngen measures the offset from the core edge to the
# first strap's centre.
set m7_pitch 5.376
set core_west [[$block getCoreArea] xMin]
set index 0
foreach x $m7_tracks {
  if {$index % 3 == 1 && $x - [$m7 getWidth] / 2 >= $core_west} {
    set strap_offset [ord::dbu_to_microns [expr {$x - $core_west}]]
    break
  }
  incr index
}
# Only whole pairs are drawn, since pdngen pulls a pair that would cross the
# east edge of the core back onto a reserved track.
set core_east [[$block getCoreArea] xMax]
set strap_pairs [expr {int(floor(($core_east - $core_west - [ord::microns_to_dbu $strap_offset]
  - [ord::microns_to_dbu 0.096]) / double([ord::microns_to_dbu $m7_pitch]))) + 1}]
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch $m7_pitch -offset $strap_offset \
  -number_of_straps $strap_pairs

# M8 and M9 form the mesh over the whole outline, and M9 carries the pins. M8
# runs at a quarter of the M9 pitch for the same reason, so that no M7 strap
# runs more than 2.7 um from an M8 crossing.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 2.0

# The cut pitches keep the V6 and V8 arrays at the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ENGINE PINS
# The engines' M6 supply pins meet the M7 straps that cross them.
define_pdn_grid -name engines -voltage_domains CORE -macro -cells oct_engine -halo {0 0 0 0}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078

pdngen

# M7 STRAP ENDS
# pdngen ends an M7 strap at the far edge of its last crossing, and the kit's
# M8_M7 rule gives V7 no M7 enclosure. Where an M8 strap is the last crossing,
# as it is for VDD at the north edge, the end cut lies 4 nm inside the strap
# end against the 11 nm of V7.M7.EN.1. Such ends are lengthened to 11 nm past
# the cut.
set v7_end_enclosure [ord::microns_to_dbu 0.011]
set lengthened 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  array unset cut_spans
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      set via_name [$via getName]
      if {![info exists v7_cuts($via_name)]} {
        set v7_cuts($via_name) {}
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] eq "V7"} {
            lappend v7_cuts($via_name) [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
          }
        }
      }
      lassign [$shape getViaXY] x y
      foreach cut $v7_cuts($via_name) {
        lassign $cut cut_x cut_y1 cut_y2
        lappend cut_spans([expr {$x + $cut_x}]) [expr {$y + $cut_y1}] [expr {$y + $cut_y2}]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $m7} {
        continue
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      if {![info exists cut_spans($x)]} {
        continue
      }
      set y1 [$shape yMin]
      set y2 [$shape yMax]
      set low $y1
      set high $y2
      foreach {cut_y1 cut_y2} $cut_spans($x) {
        if {$cut_y1 >= $y1 && $cut_y2 <= $y2} {
          set low [expr {min($low, $cut_y1 - $v7_end_enclosure)}]
          set high [expr {max($high, $cut_y2 + $v7_end_enclosure)}]
        }
      }
      if {$low < $y1 || $high > $y2} {
        odb::dbSBox_create $swire $m7 [$shape xMin] $low [$shape xMax] $high [$shape getWireShapeType]
        odb::dbSBox_destroy $shape
        incr lengthened
      }
    }
  }
}
puts "M7 strap ends: $lengthened straps lengthened for V7 end enclosure"

check_supplies

# SENSOR BUS OBSTRUCTIONS
# Each reserved track gets an obstruction one wire wide. They go in after the
# grid, because pdngen keeps more than the rule's spacing from an obstruction
# and would push the M7 straps off their tracks.
set track_width [$m7 getWidth]
set height [[$block getDieArea] yMax]
set index 0
foreach x $m7_tracks {
  if {$index % 3 == 0} {
    odb::dbObstruction_create $block $m7 [expr {$x - $track_width / 2}] 0 [expr {$x + $track_width / 2}] $height
  }
  incr index
}
check_sensor_tracks

write_db $::env(OUTPUT)
