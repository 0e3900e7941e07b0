source flow/common/corners.tcl
source flow/common/checks.tcl

set_dont_use [split $::env(DONT_USE) ,]
read_sdc $::env(SDC_FILE)

# CLOCK WIRES
# The tree runs on M4 and above, mostly on M5. The platform's clock wire
# estimate is 51 ohm/um against 19 on M5, and a tree sized to it comes out
# deeper and later than the routed one.
set_wire_rc -clock -layer M5

# TREE
# Every SRAM clock pin is behind a clock gate of its own, whose clock pin is a
# sink of the register tree, so no separate macro tree is built.
clock_tree_synthesis \
  -root_buf $::env(CTS_BUFFER) \
  -buf_list $::env(CTS_BUFFER) \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# SRAM CLOCK PINS
# An SRAM clock pin loads 25 fF, which the ICGx1 in front of it drives with a
# 230 ps edge at SS. Each SRAM gets a buffer of the tree's kind beside its pin.
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
set added 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  set box [$pin getBBox]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$added"]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block "clknet_macro_$added"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect [$pin getNet]
  $pin disconnect
  $pin connect $branch
  [$buffer findITerm Y] connect $branch
  incr added
}
puts "SRAM clock pins: $added buffers inserted"

# LONG CLOCK NETS
# The tree builder keeps its buffers out of the bank row, so a buffer above the
# row can drive leaf buffers 40 um down in the channels, with edges of 90 ps at
# SS, and the clock port can drive a root buffer far from its pin. Such a net
# gets a buffer in front of every group of its loads, so that all its loads gain
# the same stage. At a port net the one buffer stands beside the pin.
estimate_parasitics -placement
set units [$block getDbUnitsPerMicron]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  set others 0
  set slow 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      incr others
      continue
    }
    set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
    set slow [expr {max($slow, $slew)}]
    set box [$inst getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {$slow <= $::env(CLOCK_SLEW_SPLIT) || $others} {
    continue
  }
  set groups {}
  if {[llength [$net getBTerms]]} {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set place [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]]
    set place [list [expr {max([$box xMin], [lindex $place 0])}] [expr {max([$box yMin], [lindex $place 1])}]]
    lappend groups [list $place $loads]
  } else {
    set group {}
    set last {}
    foreach load [lsort -integer -index 1 $loads] {
      if {$last ne "" && [lindex $load 1] - $last > 10 * $units} {
        lappend groups [list {} $group]
        set group {}
      }
      lappend group $load
      set last [lindex $load 1]
    }
    lappend groups [list {} $group]
  }
  foreach entry $groups {
    lassign $entry place group
    if {$place eq ""} {
      set place [list [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}] \
        [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]]
    }
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_split_$split"]
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "clknet_split_$split"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $branch
    }
    incr split
  }
  puts [format "clock net %s: %d loads, %.1f ps at worst, %d groups" [$net getName] [llength $loads] $slow [llength $groups]]
}
puts "long clock nets: $split buffers inserted"
global_connect
detailed_placement

# LOCKUP LATCHES
# A lockup latch opens on the falling edge, which the deep balanced tree delivers
# about 45 ps after the rising edges' mean, past the port skew limit of 50 ps and
# late for scan_out. Each latch is moved from its leaf net to the net that feeds
# its leaf buffer, one stage earlier.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(LOCKUP_LATCH)} {
    continue
  }
  set clock [$inst findITerm CLK]
  foreach iterm [[$clock getNet] getITerms] {
    set leaf [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$leaf getMaster] getName]]} {
      $clock disconnect
      $clock connect [[$leaf findITerm A] getNet]
      puts "lockup latch [$inst getName] moved ahead of [$leaf getName]"
    }
  }
}

# REPAIR AFTER THE TREE
# The constraints are read again with the tree built, so that the clocks are
# propagated and the port budgets count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_corner_timing 4_cts_tree
repair_design
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN) -repair_tns 100
detailed_placement
check_placement -verbose

# CHECKS
global_connect
check_supplies
check_constrained
estimate_parasitics -placement
report_corner_timing 4_cts
report_clock_skew -setup
report_clock_skew -hold

write_db $::env(OUTPUT)
