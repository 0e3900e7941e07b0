source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/oland_oct/checks.tcl
source flow/oland_oct/clocks.tcl
source flow/oland_oct/constraints.tcl

set db [ord::get_db]
set entry_x [ord::microns_to_dbu 2.0]

# ENGINE CLOCK PINS
# The engines come off their clock nets while the spine's tree is built, since
# the tree builder would otherwise put them on a macro tree of its own with a
# latency guessed from their models.
set engine_pins {}
foreach clock {clk ring_clk} {
  set net [[$block findBTerm $clock] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend engine_pins $clock $iterm
      $iterm disconnect
    }
  }
  if {[llength [dict get $engine_pins $clock]] != 6} {
    error "$clock reaches [llength [dict get $engine_pins $clock]] engines, expected 6"
  }
}

# SPINE TREE
# The tree runs on M4 and above, mostly on M5. The platform's clock wire
# estimate is 51 ohm/um against 19 on M5, and a tree sized to it comes out
# deeper and later than the routed one. The tree builder's nets along the
# thin spine reach up to 135 um from their drivers, and each is then split
# until no buffer drives a load more than CTS_REACH away. A BUFx12 drives 60 um
# of M5 with a 56 ps edge at SS on estimated wires, where the tree builder's
# own nets gave up to 91 ps once routed.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf $::env(CTS_BUFFER) \
  -buf_list $::env(CTS_BUFFER) \
  -sink_clustering_enable \
  -dont_use_dummy_load
set repeaters [repeat_tree_nets [tree_nets {clk ring_clk}] $::env(CTS_REACH) $::env(CTS_BUFFER) clk_reach_spine]
puts "tree: $repeaters buffers split the spine's long clock nets"

# ENGINE TAP NETS
# Each clock gets a second root buffer at the clock entry, which drives the six
# engine pins. Their tree is built in a session of its own, because the tree
# builder stops with CTS-0065 when it is called twice in one session.
foreach clock {clk ring_clk} {
  set port_net [[$block findBTerm $clock] getNet]
  set pin [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set root [odb::dbInst_create $block [$db findMaster $::env(CTS_BUFFER)] ${clock}_engine_root]
  $root setLocation $entry_x [$pin yMin]
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $port_net
  set tap_net [odb::dbNet_create $block ${clock}_engines]
  $tap_net setSigType CLOCK
  [$root findITerm Y] connect $tap_net
  foreach iterm [dict get $engine_pins $clock] {
    $iterm connect $tap_net
  }
}
detailed_placement
check_placement -verbose
write_db $::env(OUTPUT)
