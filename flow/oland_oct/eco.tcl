source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl
source flow/oland_oct/checks.tcl
source flow/oland_oct/clocks.tcl
set ::clock_tree_built 1
source flow/oland_oct/constraints.tcl
set units [$block getDbUnitsPerMicron]

# ENGINEERING CHANGE ON THE ROUTED DATABASE
# The routed top is timed on its extracted wires and changed by the steps in
# ECO_STEPS, each for a miss that sign-off reported on the routed layout:
#  - clock: each clock's engine taps, and then the spine's or the engines'
#    root, get plain delay buffers, because the trees were balanced on
#    estimated wires and routed the engines' registers saw the edge up to
#    63 ps after the spine's. Each chain's output flop moves to a clock net at
#    the port registers' arrival, because on its own leaf it broke the port
#    skew limit;
#  - repair: far clock pins get repeaters, and slew and hold are repaired in
#    both modes on the extracted wires, because a lockup latch's clock and a
#    few scan inputs broke the slew limits and chain links missed hold.
# The clock step runs in a stage of its own, so that the repairs see the wires
# routed after it. The changed nets get new guides, and the top is then
# routed again.

# PARASITICS AND CONSTRAINTS
# The constraints are read again whenever the parasitics change, because the
# port budgets count from the register nearest the mean clock arrival, which
# is chosen when they are read. The parasitics are then read once more, since
# the output loads that the constraints set are timed wrongly until they are.
proc read_corner_spef {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  source flow/oland_oct/constraints.tcl
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
extract_corners $::env(LABEL)_before read_corner_spef
report_corner_timing $::env(LABEL)_before
report_clock_balance clk $::env(LABEL)_before
report_clock_balance ring_clk $::env(LABEL)_before

set before [net_state $block]
set cells_before [cell_state $block]

# Only the changed nets get new guides. A full global route here would give
# every net new guides. The layers are set first, because the new clock nets
# took signal layers from a session that set them only before the detailed
# route.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUSTMENT)
global_route -start_incremental

# PARASITICS OF A CHANGED DATABASE
# The new and changed nets take estimates from their places, and all others
# keep their extracted wires. A changed net is left out of the extracted file,
# since its old wires would be read against pins that it no longer has.
proc changed_nets {block before} {
  set changed [dict create]
  set now [net_state $block]
  dict for {name pins} $now {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      dict set changed $name 1
    }
  }
  return $changed
}
proc partial_spef {source target skip} {
  set in [open $source]
  set out [open $target w]
  set names [dict create]
  set mapping 0
  set skipping 0
  set ::spef_skipped 0
  while {[gets $in line] >= 0} {
    if {$line eq "*NAME_MAP"} {
      set mapping 1
    } elseif {$mapping && [regexp {^(\*\d+) (\S+)$} $line -> index name]} {
      dict set names $index [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET (\S+)} $line -> index]} {
      set mapping 0
      set name [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]
      set skipping [dict exists $skip $name]
      incr ::spef_skipped $skipping
    }
    if {!$skipping} {
      puts $out $line
    }
    if {$skipping && $line eq "*END"} {
      set skipping 0
    }
  }
  close $in
  close $out
}
proc parasitics {block before} {
  set skip [changed_nets $block $before]
  partial_spef $::env(REPORTS)/$::env(LABEL)_before.spef $::env(REPORTS)/$::env(LABEL)_kept.spef $skip
  estimate_parasitics -placement
  read_corner_spef $::env(REPORTS)/$::env(LABEL)_kept.spef
  puts "eco: [dict size $skip] changed nets take estimated parasitics, $::spef_skipped of them left out of the extracted file"
}

# Legalizes the cells that were added or resized since cells_before, with every
# other cell locked in its place.
proc legalize_new {block cells_before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# DELAY OF ONE BUFFER
# The mean delay at each corner of the tree's own delay buffers that drive
# the next buffer of their chain and nothing else, from the extracted wires.
# A chain's last buffer, which drives a leaf and its wire, is left out, since
# a new buffer adds only the delay of one more link.
proc buffer_delays {master} {
  set block [ord::get_db_block]
  set delays [dict create]
  foreach corner $::env(CORNERS) {
    set total 0.0
    set count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master || ![string match *_group_delay_* [$inst getName]]} {
        continue
      }
      set loads [lsearch -all -inline -not [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
        expr {[$iterm isOutputSignal] ? "" : [$iterm getInst]}}] ""]
      if {[llength $loads] != 1 || [[[lindex $loads 0] getMaster] getName] ne $master
          || ![string match *_group_delay_* [[lindex $loads 0] getName]]} {
        continue
      }
      set name [$inst getName]
      set total [expr {$total + [pin_arrival [get_pins $name/Y] $corner] - [pin_arrival [get_pins $name/A] $corner]}]
      incr count
    }
    if {$count == 0} {
      error "no delay buffer $master in the tree to measure"
    }
    dict set delays $corner [expr {$total / $count}]
  }
  return $delays
}

# The number of buffers, up to a limit, that leaves the smallest error at the
# worse corner, for a deficit that is given at each corner.
proc buffer_count {deficits delays limit} {
  set best 0
  set best_error ""
  for {set count 0} {$count <= $limit} {incr count} {
    set error 0.0
    foreach corner $::env(CORNERS) {
      set error [expr {max($error, abs([dict get $deficits $corner] - $count * [dict get $delays $corner]))}]
    }
    if {$best_error eq "" || $error < $best_error - 0.01} {
      set best $count
      set best_error $error
    }
  }
  return $best
}

# The nets of one clock's spine tree that a buffer drives, each with the places
# of its driver and sinks and the mean arrival at its sinks at every corner.
# The engine taps' tree is never one: the chain output flop of ring_clk chain
# 7 once hung on engine 5's tap, which then saw a 203 ps edge and lost its
# balance.
proc clock_nets {clock} {
  set block [ord::get_db_block]
  set taps [dict create]
  set front [list [[[$block findInst ${clock}_engine_root] findITerm Y] getNet]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $taps [$net getName]]} {
      continue
    }
    dict set taps [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend front [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $taps [$net getName]]} {
      continue
    }
    set driver ""
    set sinks {}
    set engine 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[[$iterm getInst] getMaster] isBlock]} {
        set engine 1
      } elseif {![string match scan_end_* [[$iterm getInst] getName]]} {
        lappend sinks $iterm
      }
    }
    if {$engine || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] || [llength $sinks] == 0} {
      continue
    }
    set clocks [get_property [sta_pin [lindex $sinks 0]] clocks]
    if {$clock ni [lmap item $clocks {get_full_name $item}]} {
      continue
    }
    set arrivals [dict create]
    foreach corner $::env(CORNERS) {
      dict set arrivals $corner [mean [lmap iterm $sinks {pin_arrival [sta_pin $iterm] $corner}]]
    }
    set points {}
    foreach box [concat [list [$driver getBBox]] [lmap iterm $sinks {$iterm getBBox}]] {
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lappend nets [list $net $points $arrivals]
  }
  return $nets
}

# Manhattan distance from a place to the nearest of a net's pins.
proc reach_distance {points x y} {
  return [tcl::mathfunc::min {*}[lmap point $points {expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}}]]
}
# The buffers of a chain, from the one that drives the load pin upstream.
# insert_buffer adds a number to each name, so the chain is found by its
# connections.
proc chain_buffers {load count} {
  set buffers {}
  set pin $load
  for {set index 0} {$index < $count} {incr index} {
    set driver ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "the delay chain ahead of [[$load getInst] getName] ends after $index buffers"
    }
    lappend buffers $driver
    set pin [$driver findITerm A]
  }
  return $buffers
}

# Repeaters every ECO_REPEATER_STEP along each signal net whose load still
# breaks the slew limit once repair_design has run. repair_design passed the
# nets from the scan_in pins to the chains' first flops, up to 300 um long and
# with edges of up to 831 ps at SS, as within the limit.
proc repeat_slow_nets {block} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set done [dict create]
  set count 0
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK" || [dict exists $done [$net getName]]} {
      continue
    }
    dict set done [$net getName] 1
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || [$iterm isOutputSignal]} {
      continue
    }
    set from [$driver getBBox]
    set to [$iterm getBBox]
    set distance [ord::dbu_to_microns [expr {abs([$to xMin] - [$from xMin]) + abs([$to yMin] - [$from yMin])}]]
    set repeaters [expr {int($distance / $::env(ECO_REPEATER_STEP))}]
    set load $iterm
    for {set index 1} {$index <= $repeaters} {incr index} {
      set share [expr {double($index) / ($repeaters + 1)}]
      set x [ord::dbu_to_microns [expr {round([$to xMin] + ([$from xMin] - [$to xMin]) * $share)}]]
      set y [ord::dbu_to_microns [expr {round([$to yMin] + ([$from yMin] - [$to yMin]) * $share)}]]
      insert_buffer -buffer_cell $::env(REPEATER) -net [[$load getNet] getName] -load_pins [list [sta_pin $load]] \
        -location [list $x $y] -buffer_name [$net getName]_repeater_$index -net_name [$net getName]_repeated_$index
      foreach other [[$load getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set load [[$other getInst] findITerm A]
        }
      }
      incr count
    }
    puts [format "eco: %s gets %d repeaters over %.1f um to %s" [$net getName] $repeaters $distance $pin]
  }
  puts "eco: $count slew repeaters"
}

if {"clock" in $::env(ECO_STEPS)} {
  # ENGINE TAPS AND SPINE ROOT
  # Each engine first gets buffers ahead of its clock pin until it sees the
  # edge with the latest engine. Then either the spine's root or the engines'
  # root gets the buffers that bring the engines to the mean arrival at the
  # spine's registers. The counts are set from one measurement, each at the
  # corner where it errs most, with the delay that a buffer adds inside the
  # tree's own chains. A new chain's buffers stand closer together and are
  # faster, so each chain is timed again once placed and lengthened to its
  # deficit.
  set chains {}
  sta::worst_slack_cmd max
  set delays [buffer_delays $::env(DELAY_BUFFER)]
  puts "eco: delay buffer [join [lmap {corner delay} $delays {format "%s %.1f ps" $corner $delay}] {, }]"

  # SPINE GROUPS
  # Each group of the spine's registers on a leaf net of its own first gets
  # buffers ahead of its leaf buffer until it sees the edge with the latest
  # group. The tree stage balanced the groups on estimated wires, and routed
  # they spread from -26.6 to +29.3 ps around the register mean at SS.
  foreach tree_clock {clk ring_clk} {
    set groups {}
    foreach group [clock_groups $tree_clock] {
      lassign $group kind net sinks
      set all [llength $sinks]
      set sinks {}
      foreach iterm [lindex $group 2] {
        if {![string match scan_end_* [[$iterm getInst] getName]]} {
          lappend sinks $iterm
        }
      }
      if {$kind ne "spine" || [llength $sinks] == 0} {
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]
          || [llength [$net getITerms]] != $all + 1} {
        puts "eco: $tree_clock group on [$net getName] shares its net and keeps its arrival"
        continue
      }
      set arrivals [dict create]
      foreach corner $::env(CORNERS) {
        dict set arrivals $corner [mean [lmap iterm $sinks {pin_arrival [sta_pin $iterm] $corner}]]
      }
      lappend groups [list [$driver findITerm A] $arrivals]
    }
    set latest [dict create]
    foreach corner $::env(CORNERS) {
      dict set latest $corner [tcl::mathfunc::max {*}[lmap group $groups {dict get [lindex $group 1] $corner}]]
    }
    set delayed 0
    set index 0
    foreach group $groups {
      lassign $group input arrivals
      set deficits [dict create]
      foreach corner $::env(CORNERS) {
        dict set deficits $corner [expr {[dict get $latest $corner] - [dict get $arrivals $corner]}]
      }
      set count [buffer_count $deficits $delays $::env(ECO_MAX_BUFFERS)]
      if {$count > 0} {
        set name ${tree_clock}_eco_group_$index
        insert_delay [$input getNet] [list $input] $::env(DELAY_BUFFER) $count $name load
        lappend chains [list $name $count $deficits $input]
        incr delayed
      }
      incr index
    }
    puts [format "eco: %s: %d of %d spine groups delayed toward the latest at %s" $tree_clock $delayed [llength $groups] \
      [join [lmap {corner time} $latest {format "%s %.1f ps" $corner $time}] {, }]]
  }

  foreach clock {clk ring_clk} {
    set latest [dict create]
    set arrivals [dict create]
    foreach corner $::env(CORNERS) {
      set insertion [engine_insertion [engine_library $corner] $clock]
      for {set index 0} {$index < 6} {incr index} {
        dict set arrivals $index $corner [expr {[pin_arrival [get_pins u_engine$index/$clock] $corner] + $insertion}]
      }
      dict set latest $corner [tcl::mathfunc::max {*}[lmap index {0 1 2 3 4 5} {dict get $arrivals $index $corner}]]
    }
    for {set index 0} {$index < 6} {incr index} {
      set deficits [dict create]
      foreach corner $::env(CORNERS) {
        dict set deficits $corner [expr {[dict get $latest $corner] - [dict get $arrivals $index $corner]}]
      }
      set count [buffer_count $deficits $delays $::env(ECO_MAX_BUFFERS)]
      if {$count > 0} {
        set pin [[$block findInst u_engine$index] findITerm $clock]
        insert_delay [$pin getNet] [list $pin] $::env(DELAY_BUFFER) $count ${clock}_eco_engine${index} load
      }
      lappend chains [list ${clock}_eco_engine${index} $count $deficits [[$block findInst u_engine$index] findITerm $clock]]
      foreach corner $::env(CORNERS) {
        dict set arrivals $index $corner [expr {[dict get $arrivals $index $corner] + $count * [dict get $delays $corner]}]
      }
      puts [format "eco: %s engine %d gets %d buffers" $clock $index $count]
    }

    set deficits [dict create]
    foreach corner $::env(CORNERS) {
      set engines [expr {[tcl::mathop::+ {*}[lmap index {0 1 2 3 4 5} {dict get $arrivals $index $corner}]] / 6.0}]
      dict set deficits $corner [expr {$engines - [mean_clock_arrival $clock $corner]}]
    }
    set port_net [[$block findBTerm $clock] getNet]
    set spine {}
    set engine_root {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match ${clock}_engine_root* [[$iterm getInst] getName]]} {
        lappend engine_root $iterm
      } else {
        lappend spine $iterm
      }
    }
    set late [expr {[tcl::mathop::+ {*}[dict values $deficits]] > 0}]
    if {!$late} {
      dict for {corner deficit} $deficits {
        dict set deficits $corner [expr {-$deficit}]
      }
    }
    set count [buffer_count $deficits $delays $::env(ECO_MAX_BUFFERS)]
    set root_name [expr {$late ? "${clock}_eco_spine_root" : "${clock}_eco_engine_root"}]
    if {$count > 0} {
      insert_delay $port_net [expr {$late ? $spine : $engine_root}] $::env(DELAY_BUFFER) $count $root_name
    }
    lappend chains [list $root_name $count $deficits [lindex [expr {$late ? $spine : $engine_root}] 0]]
    puts [format "eco: %s %s root gets %d buffers for %s" $clock [expr {$late ? "spine" : "engine"}] $count \
      [join [lmap {corner deficit} $deficits {format "%s %.1f ps" $corner $deficit}] {, }]]
  }

  # CHAIN OUTPUT FLOPS
  # Each chain leaves the top through a flop that stitching placed beside its
  # scan_out pin, at the north end, where the spine's tree has no leaf, and
  # sign-off counts it among the port registers. Its clock pin moves to the
  # clock net within ECO_LEAF_DISTANCE whose sinks see the edge nearest the port
  # registers' mean. Where no such net is within ECO_LEAF_WINDOW at every
  # corner, the flops of that clock hang on a chain of delay buffers from the
  # latest net within ECO_FEED_DISTANCE that is still early at every corner,
  # sized to bring them to the mean.
  sta::worst_slack_cmd max
  set reach [expr {$::env(ECO_LEAF_DISTANCE) * $units}]
  set feed_reach [expr {$::env(ECO_FEED_DISTANCE) * $units}]
  foreach chain_clock {clk ring_clk} {
    set reference [dict create]
    foreach corner $::env(CORNERS) {
      dict set reference $corner [mean [lmap pin [port_registers $chain_clock] {pin_arrival $pin $corner}]]
    }
    set nets [clock_nets $chain_clock]
    set waiting {}
    set source ""
    foreach inst [$block getInsts] {
      if {![string match scan_end_* [$inst getName]]} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      if {$chain_clock ni [lmap item [get_property [sta_pin $clock_pin] clocks] {get_full_name $item}]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set best ""
      set best_error 0
      set feed ""
      set feed_distance 0
      foreach candidate $nets {
        lassign $candidate net points arrivals
        set distance [reach_distance $points $x $y]
        if {$distance > $feed_reach} {
          continue
        }
        set error 0.0
        set early 1
        foreach corner $::env(CORNERS) {
          set off [expr {[dict get $arrivals $corner] - [dict get $reference $corner]}]
          set error [expr {max($error, abs($off))}]
          if {$off >= 0} {
            set early 0
          }
        }
        if {$distance <= $reach && ($best eq "" || $error < $best_error)} {
          set best $net
          set best_error $error
        }
        if {$early && ($feed eq "" || ($distance <= $reach && $feed_distance > $reach)
            || (($distance <= $reach) == ($feed_distance <= $reach) && [dict get $arrivals slow] > [dict get [lindex $feed 2] slow]))} {
          set feed $candidate
          set feed_distance $distance
        }
      }
      set now [join [lmap corner $::env(CORNERS) {format "%.1f" [expr {[pin_arrival [sta_pin $clock_pin] $corner] - [dict get $reference $corner]}]}] /]
      set now_error [tcl::mathfunc::max {*}[lmap corner $::env(CORNERS) {
        expr {abs([pin_arrival [sta_pin $clock_pin] $corner] - [dict get $reference $corner])}}]]
      if {$now_error <= $::env(ECO_LEAF_WINDOW)} {
        puts [format "eco: %s stays, %s ps off the port registers" [$inst getName] $now]
      } elseif {$best ne "" && $best_error <= $::env(ECO_LEAF_WINDOW)} {
        $clock_pin disconnect
        $clock_pin connect $best
        puts [format "eco: %s from %s ps off the port registers to %s, %.1f ps off" [$inst getName] $now [$best getName] $best_error]
      } elseif {$feed ne ""} {
        lappend waiting $clock_pin
        if {$source eq "" || [dict get [lindex $feed 2] slow] < [dict get [lindex $source 2] slow]} {
          set source $feed
        }
        puts [format "eco: %s from %s ps off the port registers waits for a delay chain" [$inst getName] $now]
      } else {
        error "no $chain_clock net within $::env(ECO_FEED_DISTANCE) um of [$inst getName] is early enough for a delay chain"
      }
    }
    # The flops take a buffer of their own at the feed net's pin nearest them,
    # and repeaters from there as the tree's own nets do, so that the feed
    # net's other sinks keep their arrival. The chain is then sized on the
    # flops' arrival with the repeaters.
    if {[llength $waiting]} {
      lassign $source net points arrivals
      set box [[lindex $waiting 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set nearest [lindex [lsort -integer -index 0 [lmap point $points {
        list [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}] {*}$point}]] 0]
      foreach clock_pin $waiting {
        $clock_pin disconnect
        $clock_pin connect $net
      }
      insert_buffer -buffer_cell $::env(CTS_BUFFER) -net [$net getName] -load_pins [lmap pin $waiting {sta_pin $pin}] \
        -location [list [ord::dbu_to_microns [lindex $nearest 1]] [ord::dbu_to_microns [lindex $nearest 2]]] \
        -buffer_name ${chain_clock}_eco_chain_tap -net_name ${chain_clock}_eco_chain_tap_net
      set tap [[lindex $waiting 0] getNet]
      $tap setSigType CLOCK
      set repeats [repeat_tree_nets [list $tap] $::env(CTS_REACH) $::env(CTS_BUFFER) ${chain_clock}_eco_chain_reach]
      sta::worst_slack_cmd max
      set groups [dict create]
      foreach clock_pin $waiting {
        dict lappend groups [[$clock_pin getNet] getName] $clock_pin
      }
      set index 0
      dict for {name pins} $groups {
        set deficits [dict create]
        foreach corner $::env(CORNERS) {
          dict set deficits $corner [expr {[dict get $reference $corner] - [mean [lmap pin $pins {pin_arrival [sta_pin $pin] $corner}]]}]
        }
        set count [buffer_count $deficits $delays $::env(ECO_MAX_CHAIN)]
        set label ${chain_clock}_eco_chain_end_$index
        if {$count > 0} {
          insert_delay [[lindex $pins 0] getNet] $pins $::env(DELAY_BUFFER) $count $label load
        }
        lappend chains [list $label $count $deficits [lindex $pins 0]]
        puts [format "eco: %d %s chain output flops hang on %d buffers from %s after %d repeaters, for %s" [llength $pins] \
          $chain_clock $count [$net getName] $repeats [join [lmap {corner deficit} $deficits {format "%s %.1f ps" $corner $deficit}] {, }]]
        incr index
      }
    }
  }

  # CHAIN LENGTHS
  # Each new chain is placed and timed at both corners on estimated wires,
  # which serve for its short nets, and gets the buffers that its deficit
  # still lacks ahead of its first one. This repeats until no chain takes
  # another buffer, because new buffers stand closer together and are faster
  # than the tree's own.
  set converged 0
  for {set round 1} {$round <= $::env(ECO_CHAIN_ROUNDS)} {incr round} {
    legalize_new $block $cells_before
    parasitics $block $before
    sta::worst_slack_cmd max
    set added 0
    set worst 0.0
    set next {}
    foreach chain $chains {
      lassign $chain name count deficits load
      if {$count == 0} {
        lappend next $chain
        continue
      }
      set buffers [chain_buffers $load $count]
      set first [[lindex $buffers end] getName]
      set final [[lindex $buffers 0] getName]
      set remaining [dict create]
      set each [dict create]
      foreach corner $::env(CORNERS) {
        set delay [expr {[pin_arrival [get_pins $final/Y] $corner] - [pin_arrival [get_pins $first/A] $corner]}]
        dict set remaining $corner [expr {[dict get $deficits $corner] - $delay}]
        dict set each $corner [expr {$delay / $count}]
        set worst [expr {max($worst, abs([dict get $remaining $corner]))}]
      }
      set extra [buffer_count $remaining $each $::env(ECO_MAX_BUFFERS)]
      if {$extra > 0} {
        set input [[lindex $buffers end] findITerm A]
        insert_delay [$input getNet] [list $input] $::env(DELAY_BUFFER) $extra ${name}_extra_$round load
        incr added $extra
      }
      lappend next [list $name [expr {$count + $extra}] $deficits $load]
      puts [format "eco: round %d, %s has %d buffers of %s, and gets %d more for %s" $round $name $count \
        [join [lmap {corner delay} $each {format "%s %.1f ps" $corner $delay}] {, }] $extra \
        [join [lmap {corner delay} $remaining {format "%s %.1f ps" $corner $delay}] {, }]]
    }
    set chains $next
    if {$added == 0} {
      set converged 1
      puts [format "eco: clock chains converged in round %d, each within %.1f ps of its deficit at both corners" $round $worst]
      break
    }
  }
  if {!$converged} {
    legalize_new $block $cells_before
    puts "eco: clock chains still took buffers in round $::env(ECO_CHAIN_ROUNDS), the last round"
  }
  parasitics $block $before
  report_clock_balance clk $::env(LABEL)_clocks
  report_clock_balance ring_clk $::env(LABEL)_clocks
}

# REPAIRS
# Slew and then hold are repaired in each mode, so that hold buffers do not go
# in ahead of a new slew buffer. Clock pins get no repeaters here, since the
# trees are split to their reach when they are built: in top run 3, seven
# repeaters at a 40 um reach put the merger's output registers 80 ps after
# the register mean and broke setup by 54 ps at SS. Hold takes a wider margin
# here than before the route, because flat timing read hold 4 to 6 ps worse
# than the top did on the engines' views. Shift mode has its own slew repair,
# because functional mode holds the scan inputs at 0, and the first flop of
# each chain, up to 100 um from its scan_in pin, saw edges of up to 841 ps at
# SS. Setup repair is left out: inside the incremental global route it stopped
# with GRT-0703 on a net that it had buffered.
if {"repair" in $::env(ECO_STEPS)} {
  # SLEW AND HOLD
  foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    parasitics $block $before
    repair_design
    repeat_slow_nets $block
    parasitics $block $before
    unset_dont_use [get_lib_cells */$::env(HOLD_BUFFERS)]
    repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -verbose
  }
  set ::env(SIGNOFF_MODE) func
}

# PLACEMENT OF THE NEW AND RESIZED CELLS
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "eco: $changed cells added or resized"
legalize_new $block $cells_before
check_placement -verbose

# ROUTING
set after [net_state $block]
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets with new guides"
global_route -end_incremental
global_connect
parasitics $block $before
report_corner_timing $::env(LABEL)_placed
report_clock_balance clk $::env(LABEL)_placed
report_clock_balance ring_clk $::env(LABEL)_placed
# The detailed router loads no wire from the database, so every signal wire is
# removed and the whole top is routed again on its guides, which are new only
# for the changed nets. Markers that it leaves fail make signoff, as after the
# first route. A step that changed nothing keeps the routed wires and the
# markers of its input.
if {$rerouted == 0} {
  file copy -force $::env(INPUT_MARKERS) $::env(REPORTS)/$::env(LABEL)_markers.txt
  write_db $::env(OUTPUT)
  exit 0
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set violations $::env(REPORTS)/$::env(LABEL)_drc.rpt
file delete $violations
detailed_route -output_drc $violations -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set count 0
if {[file exists $violations]} {
  set file [open $violations]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set file [open $::env(REPORTS)/$::env(LABEL)_markers.txt w]
puts $file "markers $count"
close $file
puts "route check: $count violations left by the detailed router"
check_supplies
write_db $::env(OUTPUT)

# TIMING AFTER THE CHANGE
extract_corners $::env(LABEL)_after read_corner_spef
report_corner_timing $::env(LABEL)
report_clock_balance clk $::env(LABEL)
report_clock_balance ring_clk $::env(LABEL)
