source flow/common/open.tcl
source flow/common/match.tcl
suppress_message PPL 70

set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set slots [[odb::dbStringProperty_find $block engine_slots] getValue]
set spine [[odb::dbStringProperty_find $block spine] getValue]
set middle_channel [[odb::dbStringProperty_find $block middle_channel] getValue]
set entry [[odb::dbStringProperty_find $block clock_entry] getValue]

# Places the ports in name order, evenly on the tracks of the layer between two
# points of an edge, and fails if they would stand closer than two tracks.
proc place_edge {ports edge from to} {
  set ports [lsort -dictionary [lmap port $ports {get_full_name $port}]]
  if {$edge in {south north}} {
    set layer M5
    set size {0.024 0.192}
  } else {
    set layer M4
    set size {0.192 0.024}
  }
  set pitch 0.048
  set first [expr {0.012 + ceil(($from - 0.012) / $pitch) * $pitch}]
  set tracks [expr {int(floor(($to - $first) / $pitch))}]
  set step [expr {$tracks / [llength $ports]}]
  if {$step < 2} {
    error "pins: [llength $ports] pins do not fit on the $edge edge from $from to $to um"
  }
  set position [expr {$first + ($tracks - $step * ([llength $ports] - 1)) / 2 * $pitch}]
  foreach port $ports {
    switch $edge {
      south {set location [list $position 0]}
      north {set location [list $position $::height]}
      west {set location [list 0 $position]}
      east {set location [list $::width $position]}
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step * $pitch}]
  }
}

# POINT STREAM
# The input skid buffer and voxelizer sit at the south end of the spine.
lassign $spine spine_west spine_east
place_edge [matched get_ports {s_pts_*}] south $spine_west $spine_east

# RING AND SCAN
# The ring and the scan chains pass straight through the engine column, so each
# of these pins lies under engine 0's or over engine 5's pin of the same name.
proc place_beside_engine {ports edge engine} {
  set master [$engine getMaster]
  set engine_x [ord::dbu_to_microns [lindex [$engine getLocation] 0]]
  foreach port $ports {
    set name [get_full_name $port]
    set box [[lindex [[$master findMTerm $name] getMPins] 0] getBBox]
    set x [expr {$engine_x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    if {$edge eq "south"} {
      set y 0
    } else {
      set y $::height
    }
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
  }
}

place_beside_engine [matched get_ports {ring_in_* scan_in*}] south [$block findInst u_engine0]
place_beside_engine [matched get_ports {ring_out_* scan_out*}] north [$block findInst u_engine5]

# OCCUPANCY STREAM
# The merger sits beside the middle channel, which carries its bus east.
lassign $middle_channel channel_south channel_north
place_edge [matched get_ports {m_occ_*}] east $channel_south $channel_north

# CLOCKS, RESETS AND TEST CONTROL
# clk stands at the clock entry of the floorplan. ring_clk follows the same
# route, 0.96 um north. Resets and test control lie just south.
set entry_y [lindex $entry 1]
place_pin -pin_name clk -layer M4 -location [list 0 $entry_y] -pin_size {0.192 0.024} -force_to_die_boundary
place_pin -pin_name ring_clk -layer M4 -location [list 0 [expr {$entry_y + 0.96}]] -pin_size {0.192 0.024} -force_to_die_boundary
place_edge [matched get_ports {rst_n ring_rst_n scan_en test_mode}] west [expr {$entry_y - 4.8}] [expr {$entry_y - 0.96}]

# Every port must now have a placed pin.
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pins: no place for [join $missing {, }]"
}

write_db $::env(OUTPUT)
